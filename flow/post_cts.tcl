# SRAM clocks and timing repair behind the clock tree
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] hold_classes.tcl]
source [file join [file dirname [info script]] clock_keepout.tcl]
source [file join [file dirname [info script]] spare_clocks.tcl]

set report [file join $::env(REPORTS_DIR) 4_mxe_sram_clocks.rpt]
file delete $report

# Port delays count from the mean clock arrival, which the constraints can only find once the tree stands
set ::clock_tree_built 1
read_sdc $::env(MXE_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Hang the spare flops on the tree
if {[info exists ::mxe_spare_clocks] && [llength $::mxe_spare_clocks]} {
  mxe_hook_spare_flops
}

# Split the clock nets whose sinks lie across the keep-out
if {![info exists ::env(MXE_KEEPOUT_SPLIT)] || $::env(MXE_KEEPOUT_SPLIT)} {
  mxe_load_floorplan
  if {[mxe_split_keepout_nets]} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# Reorder the chains now that the tree stands. Stitched on the placement alone, neighbours
# in a chain hang on different leaves, and hold repair pays for each hop to a later clock.
set scan_report [file join $::env(REPORTS_DIR) 4_mxe_scan_order.rpt]
file delete $scan_report
mxe_reorder_chains [file join $::env(RESULTS_DIR) 3_scan_order.txt] \
  [file join $::env(RESULTS_DIR) scan_order.txt] $scan_report

# Balance the leaves by flavour before the SRAM clocks are set. An SRAM's window is only as wide
# as its driving flops' leaves are close, and a far leaf of write-data flops can close it.
if {[info exists ::env(MXE_LEAF_BALANCE_PS)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  mxe_balance_leaves $::env(MXE_LEAF_BALANCE_PS) 3 placement
}

# Take delay cells out of the SRAM clock chains, which puts each SRAM one or two delay cells
# ahead of its drivers, and size each SRAM's buffer to centre it in the window
mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, as the tree was built"
mxe_bypass_sram_delays
detailed_placement
estimate_parasitics -placement
mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, with the delay cells out, before timing repair"

# Repair, counting the cells that hold repair adds
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set total 0
set file [open $report a]
puts $file "Cells added by timing repair"
dict for {master count} [lsort -stride 2 -index 0 $added] {
  puts $file [format "  %-24s %6d" $master $count]
  incr total $count
}
puts $file [format "  %-24s %6d" total $total]
puts $file ""
close $file
lassign [mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, after timing repair"] late early
mxe_report_hold_classes $scan_report "Hold buffers by path class, after repair behind the tree"

# Timing at both corners
set timing [file join $::env(REPORTS_DIR) 4_mxe_timing.rpt]
tee -file $timing -quiet {report_worst_slack -max -digits 1}
tee -file $timing -append -quiet {report_tns -digits 1}
tee -file $timing -append -quiet {report_worst_slack -min -digits 1}
tee -file $timing -append -quiet {report_clock_skew -digits 1}
tee -file $timing -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $timing -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
tee -file $timing -append -quiet {report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance}}
puts "flow: clock tree, [exec head -1 $timing], $total cells added by timing repair"
puts "flow: wrote $report"

# Clocks too early cost setup slack only
if {[llength $early]} {
  puts "flow check: SRAM clocks more than $::mxe_sram_lead_max ps ahead of a driver: $early"
}

# An SRAM clocked after a driver fails, since its inputs then rely on hold buffers alone
if {[llength $late]} {
  write_db [file join $::env(RESULTS_DIR) 4_1_cts_failed.odb]
  error "flow: SRAM clocks after a driver: $late"
}

mxe_write_def 4_cts.def
