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
# Distance in um from its leaf buffer beyond which a clock pin over the
# slew limit gets a buffer of its own. In the fifth routed run the sinks of
# a leaf lay within 12 um of it but for four leaves, whose farthest sinks lay
# 39 to 47 um away, and the three pins over the limit were among them.
set eco_far_sink 20.0
# Clock pin slew at SS, in ps, above which such a far sink gets its buffer.
# In the first run of release 1.5 the far sinks over the limit lay at 60.2
# to 61.3 ps or at 83 ps and more, and a buffer of its own took one of the
# first kind from 346 to 358 ps. A larger leaf buffer serves the first kind.
set eco_far_slew 70.0
# Delay in ps that a far sink's own buffer adds at SS. In the first run of
# release 1.5 it took far sinks from 346.2 to 358.0 ps, and on placement
# estimates from 350.1 to 359.1 ps.
set eco_far_delay 15.0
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
# Output slew at SS, in ps, above which a driver on a path under the setup
# margin gets a repeater. In the fifth routed run the worst path carried a
# 200 ps slew from an AOI21x1 into a 19 fF wire, against 40 to 80 ps on the
# other critical stages.
set eco_repeater_slew 120.0
set eco_repeater BUFx6f_ASAP7_75t_SL
set eco_route_attempts 3
# Every signal wire is removed and routed again from the kept guides, because
# the incremental route of 590 nets stayed at 24 markers for seven passes.
# The full route of 128,160 nets took 47 minutes on six threads and ended
# with one marker, the one that the route stage had left.
set eco_detailed_route full

# metal-only change
# Wires within this distance, in um, of the changed nets' pins are held as
# obstacles in the scratch route, and the changed nets must stay inside it.
set eco_route_margin 10.0
# A few changed nets settle within a few router passes, or not at all.
set eco_route_passes 12
