source /opt/signoff/sdc.tcl

# The flow runs without a mode, so that scan_en and test_mode stay free and
# shift paths get hold repair at the functional period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "hsr_part.sdc: unknown mode $mode"
}

# CORE CLOCK
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODES
if {$mode eq "func"} {
  # Functional mode holds every scan flop on its data input.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode leaves every clock gate to its enable.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every scan flop on its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode opens every clock gate, so every chain shifts.
  set_case_analysis 1 [get_ports test_mode]
}

# DESIGN RULES IN THE FLOW
# The flow holds every pin to the sign-off slew limit of 320 ps, which the
# cell library gives output pins alone, and every net to a fanout of 32, so
# that placement buffers wide select nets before routing: a 97-pin select net
# of the input stage, driven by one INVx13, routed to 382 ps at its far loads,
# and no repair on the routed database could split it (release-2). Sign-off
# applies its own limits.
if {$mode eq "flow"} {
  set_max_transition 320 [current_design]
  set_max_fanout 32 [current_design]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT ENVIRONMENT
# The timing views for the top are written with HSR_NO_DRIVER set, because
# write_timing_model would count the driving cell into every arc.
if {![info exists ::env(HSR_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CORE PORTS
# One budget table serves every position. Inputs settle by 400 ps after
# the mean register clock, outputs leave 300 ps inside, and every minimum is 0.
set core_clock [at_mean_arrival clk]

set block_inputs [get_ports {blk_valid blk_data[*]}]
set_input_delay -max 400 {*}$core_clock $block_inputs
set_input_delay -min 0 {*}$core_clock $block_inputs

set kill_inputs [get_ports {kill_valid kill_data[*]}]
set_input_delay -max 400 {*}$core_clock $kill_inputs
set_input_delay -min 0 {*}$core_clock $kill_inputs

set request_inputs [get_ports req_ready]
set_input_delay -max 400 {*}$core_clock $request_inputs
set_input_delay -min 0 {*}$core_clock $request_inputs

set static_inputs [get_ports {part_id[*] rst_n test_mode scan_en}]
set_input_delay -max 400 {*}$core_clock $static_inputs
set_input_delay -min 0 {*}$core_clock $static_inputs

set core_outputs [get_ports {blk_credit req_valid req_data[*] part_ready tile_done}]
set_output_delay -max 700 {*}$core_clock $core_outputs
set_output_delay -min 0 {*}$core_clock $core_outputs

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]
set ring_budget [expr {0.3 * $ring_period}]

set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay -max $ring_budget {*}$ring_clock $ring_inputs
set_input_delay -min 0 {*}$ring_clock $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -max $ring_budget {*}$ring_clock $ring_outputs
set_output_delay -min 0 {*}$ring_clock $ring_outputs

# SCAN PORTS
# Chain 0 shifts on clk and chain 1 on ring_clk. In shift mode each port has
# 30% of its clock's period, and otherwise the budget of its clock's ports.
if {$mode eq "shift"} {
  set scan_input_budget [expr {0.3 * $clk_period}]
  set scan_output_budget [expr {0.3 * $clk_period}]
} else {
  set scan_input_budget 400
  set scan_output_budget 700
}
set_input_delay -max $scan_input_budget {*}$core_clock [get_ports {scan_in[0]}]
set_input_delay -min 0 {*}$core_clock [get_ports {scan_in[0]}]
set_output_delay -max $scan_output_budget {*}$core_clock [get_ports {scan_out[0]}]
set_output_delay -min 0 {*}$core_clock [get_ports {scan_out[0]}]

set_input_delay -max $ring_budget {*}$ring_clock [get_ports {scan_in[1]}]
set_input_delay -min 0 {*}$ring_clock [get_ports {scan_in[1]}]
set_output_delay -max $ring_budget {*}$ring_clock [get_ports {scan_out[1]}]
set_output_delay -min 0 {*}$ring_clock [get_ports {scan_out[1]}]

# RING TO CORE CROSSINGS
# Ring settings reach clk as held data behind a toggle that crosses through an
# hsr_sync pair, so data and toggle must settle within one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks have no fixed phase, so a hold check on the crossing means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# CORE TO RING CROSSINGS
# Counter snapshots reach ring_clk as held data under a request and acknowledge
# handshake through hsr_sync pairs, so they must settle within one clk period,
# well inside the two ring cycles that the acknowledge takes.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no fixed phase, so a hold check on the crossing means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
