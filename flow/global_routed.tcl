# Reports after global routing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

# Balance the clock leaves on the global routes, where the wires' share of the skew shows
if {[info exists ::env(MXE_LEAF_BALANCE_PS)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  mxe_balance_leaves $::env(MXE_LEAF_BALANCE_PS) 3 global_routing
}

# Centre the SRAM clocks again on the global routes, by their buffers' flavours
mxe_size_sram_buffers flavours global_routing

# Timing on the global routes at both corners
set timing [file join $::env(REPORTS_DIR) 5_1_mxe_timing.rpt]
tee -file $timing -quiet {report_worst_slack -max -digits 1}
tee -file $timing -append -quiet {report_tns -digits 1}
tee -file $timing -append -quiet {report_worst_slack -min -digits 1}
tee -file $timing -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing -append -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
tee -file $timing -append -quiet {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
tee -file $timing -append -quiet {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance}}
puts "flow: global route, [join [split [exec head -3 $timing] \n] {, }]"

# List the endpoints within 50 ps of a hold miss, for the hold margin's derivation
set endpoints [file join $::env(REPORTS_DIR) 5_1_mxe_hold_endpoints.rpt]
tee -file $endpoints -quiet {report_checks -path_delay min -corner fast -group_path_count 40000 -slack_max 50 -format end}

set report [file join $::env(REPORTS_DIR) 5_1_mxe_sram_clocks.rpt]
file delete $report
mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, on global routes"
puts "flow: wrote $report"

mxe_write_def 5_1_grt.def
