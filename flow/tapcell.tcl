# The kit has no tap or end cap, so only rows under macros are cut. Halos
# are placement blockages from the floorplan.
cut_rows
