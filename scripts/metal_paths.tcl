# Slack of every path through the spares of a metal change
set corner $::env(MXE_PATHS_CORNER)
set report $::env(MXE_PATHS_OUT)
file delete $report

proc fail {message} {
  puts "metal_paths: FAIL, $message"
  exit 1
}

foreach {name what} {MXE_PATHS_DB database MXE_PATHS_SPEF parasitics MXE_PATHS_SDC constraints MXE_PATHS_LIST "spare list"} {
  if {![file readable $::env($name)]} {
    fail "$corner: no $what at $::env($name)"
  }
}

set analysis [expr {$corner eq "FF" ? "min" : "max"}]
set ::env(MXE_PATHS_DELAY) $analysis

# Load one corner, with the wires that sign-off extracted
read_db $::env(MXE_PATHS_DB)
foreach lib $::env(MXE_PATHS_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MXE_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MXE_PATHS_SPEF)

# Worst three endpoints of the design
set worst [file rootname $report]_worst.rpt
report_checks -path_delay $::env(MXE_PATHS_DELAY) -group_path_count 3 -endpoint_path_count 1 -format end \
  -digits 1 > $worst
report_checks -path_delay $::env(MXE_PATHS_DELAY) -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $worst

# Read the used spares
set spares {}
set file [open $::env(MXE_PATHS_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match spare,* $line]} continue
  lappend spares [lindex [split $line ,] 0]
}
close $file
if {![llength $spares]} {
  fail "$corner: no spare in $::env(MXE_PATHS_LIST)"
}

# Worst setup and hold path through each spare's output, and into each spare flop
set out [open $report w]
puts $out "spare,pin,through,check,slack_ps,startpoint,endpoint"
foreach name $spares {
  set inst [get_cells $name]
  if {$inst eq ""} {
    fail "$corner: no instance $name"
  }
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set paths [find_timing_paths -through $pin -path_delay $analysis -group_path_count 1]
      set kind through
    } elseif {$pin_name eq "D"} {
      set paths [find_timing_paths -to $pin -path_delay $analysis -group_path_count 1]
      set kind to
    } else {
      continue
    }
    if {![llength $paths]} {
      fail "$corner: no timed path $kind $name/$pin_name"
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    puts $out [format "%s,%s,%s,%s,%.1f,%s,%s" $name $pin_name $kind \
      [expr {$analysis eq "max" ? "setup" : "hold"}] $slack $start $end]
  }
}
close $out
puts "metal_paths: $corner: wrote $report"
