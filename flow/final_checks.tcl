# Reports on the final layout
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

set block [ord::get_db_block]

# Put the keep-out's routing blockages back into the final DEF. The flow's final report
# takes them out before it writes the DEF, though the database keeps them.
mxe_load_floorplan
if {[llength [$block getObstructions]] == 0} {
  mxe_keepout_obstructions
}
mxe_write_def 6_final.def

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

# List the endpoints within 50 ps of a hold miss, for the hold margin's derivation
set endpoints [file join $::env(REPORTS_DIR) 6_mxe_hold_endpoints.rpt]
tee -file $endpoints -quiet {report_checks -path_delay min -corner fast -group_path_count 40000 -slack_max 50 -format end}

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

# Read the barred cells and find them among the kit's
set banned_list $::env(MXE_BANNED_CELLS)
set file [open $banned_list]
set patterns {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^[A-Za-z0-9_*?]+$} $line]} {
    error "flow: $banned_list: '$line' is not a cell name or glob of * and ?"
  }
  lappend patterns $line
}
close $file
if {![llength $patterns]} {
  error "flow: $banned_list lists no cells"
}
set kit_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend kit_masters [$master getName]
  }
}
set barred_masters {}
foreach pattern $patterns {
  set matched [lsearch -all -inline -glob $kit_masters $pattern]
  if {![llength $matched]} {
    error "flow: $banned_list: $pattern matches no cell of the kit"
  }
  foreach master $matched {
    dict set barred_masters $master 1
  }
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
  if {[dict exists $barred_masters $master]} {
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

# Count the hold buffers by path class
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] hold_classes.tcl]
set classes [file join $::env(REPORTS_DIR) 6_mxe_hold_classes.rpt]
file delete $classes
set counts [mxe_report_hold_classes $classes "Hold buffers by path class, final"]
puts "flow: hold buffers by class, [join [lmap {class count} $counts {format "%s %d" $class $count}] {, }]"
