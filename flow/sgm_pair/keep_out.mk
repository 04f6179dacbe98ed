# what the top draws over a partition
# The top routes across a partition only in its Metal5 corridor (printed by
# flow/floorplan.py at the partition's floorplan: 270.01 to 290.01 um), and
# its TopMetal2 straps, 10 um wide on a 60 um pitch centred 20 um above the
# core's edge where each partition stands (flow/yerres_sgm/pdn.tcl), pass
# over it. The partition's abstract opens Metal5 to the top only in the
# corridor, and its fill keeps clear of both, with the fill's spacing.
PAIR_OPEN_BANDS := Metal5:270.01:290.01
PAIR_FILL_BANDS := Metal5:269.01:291.01 TopMetal2:11.5:28.5:60
