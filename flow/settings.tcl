# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_tags {L SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFL* SDFL*}

# floorplan
set start_utilization 0.52
set aspect_ratio 2.0
set core_margin 1.08
# core width and height in um, fixed at RTL freeze (die 298.134 x 150.120 um)
set frozen_core {295.974 147.96}

# The fabric bus crosses the macros on M6 alone. It may take this share of
# the tracks that global routing leaves, because the via stacks to the M8
# straps and the trunk's crossing need the rest.
set band_layer M6
set band_fill 0.70
set route_adjustment 0.25

set macro_halo 1.0
set channel_width 15.0
set column_half_width 4.0
set channel_density 0.6
set west_zone_density 0.1
set fabric_zone_min 5.0

# pins
set pin_layers(north) {M5 M7}
set pin_layers(south) {M5 M7}
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_length 0.4

# scan
set scan_chains(core_clk) 10
set scan_chains(io_clk) 4
set scan_chains(fab_clk) 2
# The plan aimed at about 1,000 flops a chain. The scan ports fix the chain
# count at ten core and four io chains, and the design has about 70% more
# core flops than planned, the 16-entry outbound FIFO included, so the core
# chains come to about 1,440.
set scan_chain_limit 1450
set scan_port_buffer BUFx2_ASAP7_75t_L

# placement
set place_density 0.62

# Spare cells stand in clusters on a grid of this pitch in um, so that every
# placed cell lies within about 30 um of a spare of each kind. Kind, cell
# and count a cluster. The library has no 2:1 mux, so AO22 serves as one.
set spare_pitch {20.0 30.0}
set spare_merge 8.0
set spare_mix {
  inv2 INVx2 2  inv4 INVx4 1  buf2 BUFx2 2  buf4 BUFx4 1
  nand2 NAND2x1 2  nor2 NOR2x1 2  aoi21 AOI21x1 2  oai21 OAI21x1 2
  aoi22 AOI22x1 1  ao22 AO22x1 1  xor2 XOR2x1 1  sdf SDFHx1 2
}
set spare_threshold L
set spare_tie TIELOx1_ASAP7_75t_L

# Nets with more sinks than the threshold get a buffer tree by location
# after global placement, in groups of fanout_group sinks.
set fanout_threshold 250
set fanout_group 48
set fanout_buffer BUFx6f_ASAP7_75t_L
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
