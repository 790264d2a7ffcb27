# Reports on the final layout
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

set block [ord::get_db_block]

# Extracted wires at each corner, since one read_spef leaves the fast corner's hold a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}

# Timing at both corners
set timing [file join $::env(REPORTS_DIR) 6_mxe_timing.rpt]
tee -file $timing -quiet {report_worst_slack -max -digits 1}
tee -file $timing -append -quiet {report_tns -digits 1}
tee -file $timing -append -quiet {report_worst_slack -min -digits 1}
tee -file $timing -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing -append -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
tee -file $timing -append -quiet {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
tee -file $timing -append -quiet {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance}}
tee -file $timing -append -quiet {report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance}}
puts "flow: final, [join [split [exec head -3 $timing] \n] {, }]"

set report [file join $::env(REPORTS_DIR) 6_mxe_sram_clocks.rpt]
file delete $report
lassign [mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, on extracted wires"] late early
puts "flow: wrote $report"
if {[llength $late]} {
  puts "flow check: SRAM clocks after a driver: $late"
}
if {[llength $early]} {
  puts "flow check: SRAM clocks more than $::mxe_sram_lead_max ps ahead of a driver: $early"
}

# Count the cells that the later kit release bars, against 5% of all instances
set physical [find_physical_only_masters]
set instances 0
set logic 0
set barred {}
set hold 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  incr instances
  if {$master ni $physical} {
    incr logic
  }
  if {[regexp {^(BUFx12f|BUFx16f|BUFx24)_ASAP7_75t_(L|R|SL)$|^(XOR2|XNOR2)x[0-9]+_ASAP7_75t_SL$} $master]} {
    dict incr barred $master
  }
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
set cells [file join $::env(REPORTS_DIR) 6_mxe_cells.rpt]
set file [open $cells w]
puts $file "Cells that the later kit release bars"
set total 0
dict for {master count} [lsort -stride 2 -index 0 $barred] {
  puts $file [format "  %-24s %6d" $master $count]
  incr total $count
}
set allowed [expr {int(0.05 * $instances)}]
puts $file [format "  %-24s %6d of %d instances (5%%: %d), %d without fill and taps" total $total $instances $allowed $logic]
puts $file ""
puts $file "Hold buffers: $hold"
close $file
puts "flow: $total barred cells of $instances instances, limit $allowed; $hold hold buffers"
if {$total > $allowed} {
  puts "flow check: $total barred cells exceed 5% of the instances"
}
