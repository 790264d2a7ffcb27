# Matrix engine timing

if {![info exists mxe_mode] || $mxe_mode ni {func shift flow}} {
  error "mxe_common.sdc: set mxe_mode to func, shift or flow before sourcing it"
}

# Check the units
set_units -time ps -capacitance fF

# Create the main clock
if {$mxe_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Create the ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold the test controls
if {$mxe_mode eq "func"} {
  # Functional use holds scan_en and scan_mode low, as the interface requires
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mxe_mode eq "shift"} {
  # Scan shift holds scan_en and scan_mode high at 100 MHz on both clocks
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Set drivers and loads
# The timing views leave the drivers to the parent's own netlist, so that no arc counts one twice
if {![info exists mxe_parent_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so its arcs get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

proc port_budget {clock budget ports} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Give every main-clock port 40% of the period in shift
set test_budget [expr {0.4 * $clk_period}]
if {$mxe_mode eq "shift"} {
  set op_budget $test_budget
  set fill_budget $test_budget
  set coef_budget $test_budget
  set cost_budget $test_budget
} else {
  set op_budget 400
  set fill_budget 500
  set coef_budget 450
  set cost_budget 400
}

# Budget the operation port
port_budget $main_clock $op_budget {op_valid op_ready op_data[*]}

# Budget the fill port
port_budget $main_clock $fill_budget {fill_valid fill_ready fill_data[*] fill_first}

# Budget the coefficient port
port_budget $main_clock $coef_budget {coef_valid coef_ready coef_data[*] coef_last}

# Budget the cost port
port_budget $main_clock $cost_budget {cost_valid cost_data[*]}

# Budget the ring port
port_budget $ring_clock 4000 {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}

# Budget scan chains 0 to 15 on clk and chain 16 on ring_clk
set chains [list]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chains scan_in[$chain] scan_out[$chain]
}
port_budget $main_clock $test_budget $chains
port_budget $ring_clock [expr {0.4 * $ring_period}] {scan_in[16] scan_out[16]}

# Budget the scan controls on the main clock
port_budget $main_clock $test_budget {scan_en scan_mode}

# Free the static test mode in the flow
if {$mxe_mode eq "flow"} {
  # scan_mode changes only between test sessions and is constant in both signoff modes, so the flow leaves it free but does not time its paths through the reset bypass
  set_false_path -from [get_ports scan_mode]

  # scan_en changes only in shift, where both clocks run at 100 MHz, so its way to the ring domain gets the shift period and not the crossing bound below
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Bound the resets
# rst_n and ring_rst_n reach only the clear pins of their synchronizers in functional mode, and the synchronized resets leave from registers, so these paths are bounded and hold is not checked
# The outputs that scan mode passes from the raw resets are left out, because their 4 ns budgets in shift and on the ring exceed the bound
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [all_registers]

# Bound the crossings
# clk and ring_clk are asynchronous and meet only at two-stage synchronizers and at handshake data held while the request is open, so these paths are bounded and hold is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
