# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name io_clk -period 1250 [get_ports io_clk]
create_clock -name fab_clk -period 833.3 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk io_clk}]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable
# The flow reads this file through ocb_flow.sdc, which leaves scan_en free
# so that placement and the clock tree also repair hold on the shift paths.
if {![info exists ::scan_enable_free]} {
  # functional mode, scan_en low
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, which stands for every corner, so
# they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# core_clk ports
set core_outside [at_mean_arrival core_clk]

# outbound link
set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" ob_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" ob_*]
set_output_delay {*}$core_outside -max 400 [get_ports ob_credit]
set_output_delay {*}$core_outside -min 0 [get_ports ob_credit]

# checkpoint messages
set_input_delay {*}$core_outside -max 550 [get_ports -filter "direction == input" ck_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" ck_*]
set_output_delay {*}$core_outside -max 550 [get_ports -filter "direction == output" ck_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" ck_*]

# replay port
set_input_delay {*}$core_outside -max 400 [get_ports rp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rp_ready]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" rp_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" rp_*]

# scan chains 0 to 9
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# io_clk ports
set io_outside [at_mean_arrival io_clk]

# device port
set_input_delay {*}$io_outside -max 560 [get_ports dv_ready]
set_input_delay {*}$io_outside -min 0 [get_ports dv_ready]
set_output_delay {*}$io_outside -max 560 [get_ports -filter "direction == output" dv_*]
set_output_delay {*}$io_outside -min 0 [get_ports -filter "direction == output" dv_*]

# inbound copy port
set_input_delay {*}$io_outside -max 560 [get_ports -filter "direction == input" ib_*]
set_input_delay {*}$io_outside -min 0 [get_ports -filter "direction == input" ib_*]
set_output_delay {*}$io_outside -max 560 [get_ports ib_ready]
set_output_delay {*}$io_outside -min 0 [get_ports ib_ready]

# scan chains 10 to 13
set io_scan_in [get_ports {scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set io_scan_out [get_ports {scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$io_outside -max 400 $io_scan_in
set_input_delay {*}$io_outside -min 0 $io_scan_in
set_output_delay {*}$io_outside -max 400 $io_scan_out
set_output_delay {*}$io_outside -min 0 $io_scan_out

# fab_clk ports
set fabric_outside [at_mean_arrival fab_clk]

# fabric pass-through
set_input_delay {*}$fabric_outside -max 415 [get_ports fab_in*]
set_input_delay {*}$fabric_outside -min 0 [get_ports fab_in*]
set_output_delay {*}$fabric_outside -max 415 [get_ports fab_out*]
set_output_delay {*}$fabric_outside -min 0 [get_ports fab_out*]

# scan chains 14 and 15
set_input_delay {*}$fabric_outside -max 400 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$fabric_outside -max 400 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[14] scan_out[15]}]

# scan enable in the flow
# In the flow scan_en is timed against each clock that it reaches. Paths
# between clocks through it are cut, because the tester changes scan_en
# only while the clocks are stopped. Its setup is given ten cycles, the
# shift period of 10 ns, since it changes only in shift mode. Neither
# signed-off mode uses these lines: func holds scan_en low and shift times
# it at the 10 ns clocks.
if {[info exists ::scan_enable_free]} {
  foreach outside [list $core_outside $io_outside $fabric_outside] {
    set_input_delay {*}$outside -max 400 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
  }
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  foreach launch {core_clk io_clk fab_clk} {
    foreach capture {core_clk io_clk fab_clk} {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
      }
    }
  }
}

# core_clk and io_clk crossings
# Only the Gray pointers of the two asynchronous FIFOs, the FIFO words that
# they qualify and the synchronized resets cross between these clocks. Each
# path is bounded by the shorter period instead of being cut, so that a
# pointer's bits reach the far synchronizer within one cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks io_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks io_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks io_clk]
set_false_path -hold -from [get_clocks io_clk] -to [get_clocks core_clk]

# asynchronous resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock io_clk [get_ports io_rst_n]
# Each reset pin feeds only the first stage of its own synchronizer. The path
# from the pin is bounded by one core cycle, counted from the input delay above.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n io_rst_n}]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {core_rst_n io_rst_n}]
