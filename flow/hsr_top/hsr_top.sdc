# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow runs without one and leaves scan_en and test_mode free, so
# that hold repair also covers the shift paths and the clock gates' test enables stay timed.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "hsr_top.sdc: unknown mode $mode"
}

# CLOCKS
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so they take twice the derate. So does the partition, whose views
# carry their arcs.
set typical_only [get_lib_cells -quiet {*/fakeregfile_* */hsr_part}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# TEST CONTROLS
# Functional mode holds the chains closed and leaves the clock gates to their enables.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode opens the chains and forces every clock gate on through its test enable.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# BOUNDARY ELECTRICAL
# The timing views are written with HSR_NO_DRIVER set, because write_timing_model would count the driving cell into
# every arc.
if {![info exists ::env(HSR_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every delay counts from the mean clock arrival at the registers, and every minimum is 0 ps.
source /opt/signoff/sdc.tcl

proc port_budget {reference max_ps inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $max_ps $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $max_ps $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# Scan chain 2k shifts on clk and chain 2k+1 on ring_clk.
proc chain_ports {pattern parity} {
  set found {}
  foreach port [get_ports -quiet $pattern] {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> index
    if {$index % 2 == $parity} {
      lappend found $port
    }
  }
  return $found
}

# CLK PORTS
set core [at_mean_arrival clk]
set shift_ps [expr {0.3 * $clk_period}]
if {$mode eq "shift"} {
  set rast_ps $shift_ps
  set shd_ps $shift_ps
  set kill_ps $shift_ps
  set control_ps $shift_ps
} else {
  set rast_ps 450
  set shd_ps 500
  set kill_ps 650
  set control_ps 450
}

# Rasterizer ports, west edge
port_budget $core $rast_ps [get_ports {rast*_valid rast*_data[*]}] [get_ports rast*_ready]

# Shade requests, east edge
port_budget $core $shd_ps [get_ports shd*_ready] [get_ports {shd*_valid shd*_data[*]}]

# Kill-mask returns and their credits, east edge
port_budget $core $kill_ps [get_ports {kill*_valid kill*_data[*]}] [get_ports kill*_credit]

# Core reset
port_budget $core $control_ps [get_ports rst_n] {}

# Test controls
# They change only between modes. The flow times both modes at once at the core period, so it gives their trees
# that whole period.
set test_ps $control_ps
if {$mode eq "flow"} {
  set test_ps 0
}
port_budget $core $test_ps [get_ports {scan_en test_mode}] {}

# Scan chains on clk
# The flow gives the chain inputs 30 ps less than sign-off does. They run from the port across the die to a
# partition's first chain register, and flat timing read them worse than the top's timing on the partition's views,
# with the views met and the flat path at -5.4 ps in functional mode at SS (release-2).
set chain_ps $control_ps
if {$mode eq "flow"} {
  set chain_ps [expr {$control_ps + 30}]
}
port_budget $core $chain_ps [chain_ports scan_in* 0] {}
port_budget $core $control_ps {} [chain_ports scan_out* 0]

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]
set ring_ps [expr {0.3 * $ring_period}]

# Ring, west edge
port_budget $ring $ring_ps [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}] \
  [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains on ring_clk
port_budget $ring $ring_ps [chain_ports scan_in* 1] [chain_ports scan_out* 1]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The clocks have no fixed phase. Settings reach clk as held data behind a synchronized toggle and the error count
# reaches ring_clk under a request and acknowledge handshake, so every crossing is bounded to one core period,
# which keeps the held data settled before the synchronized control can take it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between unrelated clocks is the synchronizers' concern, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
