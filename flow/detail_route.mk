# detailed route
# The router gets two rounds of antenna repair for what global routing
# left.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# fill
# Plain fill only, since decap placed among finished wires breaks M1.b.
# Decap placed before detailed routing would take the free sites that the
# router's antenna diodes need.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
