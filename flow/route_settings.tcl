# The stages after placement keep their settings here, apart from
# settings.tcl, so that changing one of them does not place the design again.

# clock tree
# Clock wires are estimated with the resistance of M4. Against the
# extracted routed tree of the first routed run, the mean sink arrival came
# out 7 ps early with M5, within 0.1 ps with M4, and 27 ps late with the
# platform's clock default (51 ohm/um).
set clock_wire_layer M4
# The tree is built of SLVT cells. With LVT cells the latest core_clk sink
# was 432 ps after balancing at SS, with SLVT 355 ps, against 350 ps.
set cts_buffers {BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_cluster_size 16
set cts_cluster_diameter 40
# Buffers every 40 um along the tree's wires. Left to the tree builder, a
# level of the crossing log branch drove 44 fF over a long wire, whose
# extracted slew reached 215 ps.
set cts_buffer_distance 40
# The wrapper's ICGx1 gave a 250 ps slew at SS on the wire to its region's
# root buffer, so every regional gate is upsized.
set gate_master ICGx4_ASAP7_75t_SL
set ungated_buffer BUFx12_ASAP7_75t_SL
set branch_buffer BUFx12_ASAP7_75t_SL
set gate_pitch 2.0
set gate_row 2
set gate_distance_limit 20.0

# The release and log regions reach the south strip through a pair of
# buffers at the two edges of the fabric band in the centre column.
set crossing_gates {release log}
set crossing_buffer BUFx12_ASAP7_75t_SL
set crossing_pitch 3.0
set crossing_layer M7
set crossing_bypass_layer M5

# Trunk cells: the path from each clock pin to its trees, through which the
# trunk rule is carried. The balance buffers in front of a branch root are
# part of it.
set trunk_rule clock_trunk
# Width and spacing as multiples of the default, by layer. The trunk keeps
# the minimum width on every layer. The kit's rules allow only odd multiples
# of the minimum width on M4 to M7 (M6.W.3, M7.W.3), and a via from the layer
# below must be exactly as wide as an M6 or M7 wire (V5.M6.AUX.2,
# V6.M7.AUX.2), so the next legal width there, 160 nm, takes no via. The
# spacing is doubled on all four clock layers.
set trunk_rule_width {M1:Pad 1}
set trunk_rule_spacing {M1:M3 1 M4:M7 2 M8:Pad 1}
set trunk_cells {^(u_gate_\w+/u_cell|ungated_branch|crossing_\w+|\w+_north_root|fab_west_root|fab_east_repeater_\d+|balance_\d+)$}

# fab_clk root buffer east of the pin, and repeaters to the east stage, um
set fab_root_offset 3.0
set fab_repeater_pitch 75.0

# leaf balancing, with the delay of one balance buffer at SS in ps
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_step 22.0
# A macro's clock arrives this much before the latest leaf, in ps, for its
# 50 ps hold time.
set macro_clock_lead 11.0

# timing repair, margins in ps
# Setup repair works on the worst endpoints only, with a bound on its
# attempts and without its last-gasp phase. Over all 4,567 failing
# endpoints after the tree it ran for 20 minutes without a logged step, on
# paths that the RTL must shorten.
set hold_margin 15
# Extraction moved the hold banks' macro clocks 25 ps against their
# launching leaves from the global route's estimate in the third routed run.
set grt_hold_margin 10
set grt_slew_margin 20
set grt_cap_margin 20
set repair_tns_percent 0
set repair_max_passes 50

# routing
set congestion_iterations 30
set antenna_iterations 3

# finishing
# Each threshold's implant is filled with its own cells.
set fill_cells {}
foreach threshold {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$threshold
  }
}
set physical_masters {FILLER* DECAP* TAPCELL*}
