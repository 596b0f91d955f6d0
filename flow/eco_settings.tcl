# eco, margins in ps and percent
# New and changed nets are timed on placement estimates until the block is
# extracted again after its full detailed route. In the fourth routed run the
# repair ended at +5.1 ps of setup on those estimates and the extracted block
# read -3.7 ps, and hold moved from +5.0 to -2.5 ps, so the margins cover
# about 9 ps with room to spare.
set eco_setup_margin 15
set eco_hold_margin 12
# A margin of 10% left five pins of one rerouted net in the release unit
# over the slew limit in the first full ECO run.
set eco_slew_margin 25
# Clock pin slew at SS, in ps, above which a leaf buffer is upsized. On this
# tree the TT slew of a clock pin was 0.93 of its SS slew, so 60 ps at SS
# keeps the pin under sign-off's 60 ps at TT with a margin.
set eco_clock_slew 60.0
# Leaves further than the window from their clock's median leaf, in ps, are
# moved by balance buffers, each worth about the step at SS on extracted
# wires.
set eco_balance_window 18.0
set eco_balance_step 25.0
# Latest sink of any leaf at SS, in ps. In the fifth routed run the route
# stage's extraction put nine hold region leaves 18 to 29 ps after the median
# leaf and one log leaf's farthest sink 14 ps after its own mean, at up to
# 352.5 ps against the specification's 350 ps.
set eco_insertion_ceiling 340.0
set eco_setup_moves sizedown,sizeup,swap,vt_swap
set eco_route_attempts 3
# Every signal wire is removed and routed again from the kept guides, because
# the incremental route of 590 nets stayed at 24 markers for seven passes.
# The full route of 128,160 nets took 47 minutes on six threads and ended
# with one marker, the one that the route stage had left.
set eco_detailed_route full
