# Matrix engine synthesis

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 1
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set matrix_count [setting MATRIX_COUNT]
set rtl_files [setting SYNTH_RTL]
set libraries [setting SYNTH_LIBS]
set sdc_file [setting SYNTH_SDC]
set netlist [setting SYNTH_NETLIST]
set stages [setting SYNTH_STAGES]
set reports [setting SYNTH_REPORTS]
set threads [setting SYNTH_THREADS]

file mkdir $reports
set_thread_count $threads
puts "synth: $top with MATRIX_COUNT=$matrix_count on $threads threads"

# Read the slow corner, macros last for the time unit
foreach library $libraries {
  read_liberty $library
}

# Bar DFFHQx4, which has no scan twin, and leave the scan flops to the layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# Read the sources
read_rtl -top $top -parameter MATRIX_COUNT=$matrix_count $rtl_files

# Keep registers and their polarity as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those that are always enabled
set gates [list]
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {![llength $gates]} {
  puts stderr "synth.tcl: no instantiated clock gate found"
  exit 1
}
set_dont_touch $gates
puts "synth: [llength $gates] clock gates kept"

# Keep the instantiated tie cells of the revision register, the unconnected one of each pair too
set ties [list]
foreach cell [get_cells -hierarchical *] {
  if {[string match TIE* [get_property $cell ref_name]]} {
    lappend ties $cell
  }
}
if {[llength $ties] != 16} {
  puts stderr "synth.tcl: [llength $ties] instantiated tie cells found, 16 expected (8 revision bits)"
  exit 1
}
set_dont_touch $ties
puts "synth: [llength $ties] tie cells kept"

# Build the netlist
file delete -force $stages
synthesize -stages $stages

# Write the reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20000 -format end > $reports/endpoints.txt
report_checks -path_count 40 > $reports/paths.txt
report_wns > $reports/wns.txt
report_self_check > $reports/self_check.txt

# Check the threshold mix
set cells 0
set fastest 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr fastest
    }
  }
}
set share [expr {100.0 * $fastest / $cells}]
puts [format "synth: %d of %d kit cells are SLVT (%.1f%%)" $fastest $cells $share]
if {$share > 32.0} {
  puts stderr "synth.tcl: the SLVT share is above 32%"
  exit 1
}

# Write the netlist
write_netlist $netlist
puts "synth: wrote $netlist"
