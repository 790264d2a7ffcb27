# Clock tree figures of a routed layout
set started [clock milliseconds]
set corner $::env(MXE_CLOCK_CORNER)
set out $::env(MXE_CLOCK_OUT)
set report $out/clock_tree_$corner.rpt
file delete $report

proc fail {message} {
  puts "clock_tree: FAIL, $message"
  exit 1
}

# Check the inputs
# Parasitics "placement" estimates the wires of a placed database, as the flow does at the tree stage
set estimated [expr {$::env(MXE_CLOCK_SPEF) eq "placement"}]
foreach {name what} {MXE_CLOCK_DB "database" MXE_CLOCK_SPEF parasitics MXE_CLOCK_SDC constraints} {
  if {$name eq "MXE_CLOCK_SPEF" && $estimated} continue
  if {![file readable $::env($name)]} {
    fail "$corner: no $what at $::env($name)"
  }
}
if {![llength $::env(MXE_CLOCK_NAMES)]} {
  fail "$corner: no clock named"
}

# Load one corner
puts "clock_tree: $corner: reading $::env(MXE_CLOCK_DB)"
read_db $::env(MXE_CLOCK_DB)
foreach lib $::env(MXE_CLOCK_LIBS) {
  read_liberty $lib
}

# Mark the tree as built before reading the constraints, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(MXE_CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$estimated} {
  puts "clock_tree: $corner: estimating wires on the placement"
  source $::env(MXE_CLOCK_LAYERS)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  puts "clock_tree: $corner: reading $::env(MXE_CLOCK_SPEF)"
  read_spef $::env(MXE_CLOCK_SPEF)
}

# Require every clock, each from a port
foreach name $::env(MXE_CLOCK_NAMES) {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    fail "$corner: clock $name is not in [file tail $::env(MXE_CLOCK_SDC)], which has [lmap c [all_clocks] {get_full_name $c}]"
  }
  if {[get_property $clock is_virtual] || [get_property $clock is_generated]} {
    fail "$corner: clock $name is virtual or generated, and only a clock from a port is measured"
  }
  set source [get_property $clock sources]
  set source_names [lmap object $source {get_full_name $object}]
  if {[llength $source] != 1 || ![llength [get_ports -quiet $source_names]]} {
    fail "$corner: clock $name starts at $source_names, not at one port"
  }
  set clock_port($name) $source
}

# Find flops that no clock reaches
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "$corner: [llength $unclocked] flop clock pins have no clock, such as [lindex $unclocked 0]"
}

# Read the early and late arrival of one clock edge at a pin.
# The pin properties give the worst over all clocks, so the arrival report is read instead,
# which keeps each clock and edge apart.
proc edge_arrival {pin clock mark} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name sign rise_early rise_late fall_early fall_late]} continue
    if {$name ne $clock || $sign ne $mark} continue
    if {$rise_early ne "---" && $fall_early ne "---"} {
      fail "$::corner: $clock reaches [get_full_name $pin] both rising and falling"
    }
    if {$rise_early ne "---"} {
      return [list $rise_early $rise_late]
    }
    if {$fall_early ne "---"} {
      return [list $fall_early $fall_late]
    }
  }
  return {}
}

# Subtract the same edge at the clock port
proc insertion {pin clock mark} {
  set times [edge_arrival $pin $clock $mark]
  if {![llength $times]} {
    fail "$::corner: [get_full_name $pin] has no arrival of $clock"
  }
  lassign $times early late
  lassign $::port_edge($clock,$mark) port_early port_late
  list [expr {$early - $port_early}] [expr {$late - $port_late}]
}

# Count, earliest, mean and latest of early and late pairs
proc figures {times} {
  set earliest [tcl::mathfunc::min {*}[lmap pair $times {lindex $pair 0}]]
  set latest [tcl::mathfunc::max {*}[lmap pair $times {lindex $pair 1}]]
  set sum 0.0
  foreach pair $times {
    set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  }
  list [llength $times] $earliest [expr {$sum / [llength $times]}] $latest
}

# Trace a clock pin through buffers and inverters to the nearest gate. A path from the port gives an empty name.
proc clock_gate {pin} {
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[info exists ::gate_of_net($net_name)]} {
    return $::gate_of_net($net_name)
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 1} {
    fail "$::corner: clock net $net_name has [llength $drivers] drivers"
  }
  if {![llength $drivers]} {
    if {![llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
      fail "$::corner: clock net $net_name has no driver"
    }
    set gate ""
  } else {
    dict set ::clock_drivers [get_full_name $drivers] $net_name
    set cell [get_cells -of_objects $drivers]
    set master [get_lib_cells -of_objects $cell]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set gate [clock_gate [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      fail "$::corner: clock net $net_name is driven by [get_full_name $cell] ([get_property $cell ref_name]), which is no buffer, inverter or clock gate"
    }
  }
  set ::gate_of_net($net_name) $gate
  return $gate
}

proc format_times {count earliest mean latest} {
  format "%d earliest %.1f mean %.1f latest %.1f" $count $earliest $mean $latest
}

# One row of the sink table: the pin, where its cell stands, its arrivals, the gate above it,
# and the cell that drives its clock net with that cell's place and input arrival
proc sink_row {clock kind pin times gate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    fail "$::corner: no cell $cell_name in the database"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name port
  set driver_x ""
  set driver_y ""
  set driver_times {0.0 0.0}
  if {[llength $drivers]} {
    set driver_cell [get_cells -of_objects $drivers]
    set driver_name [get_full_name $driver_cell]
    set driver_box [[$block findInst $driver_name] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu}]
    set input [get_pins -of_objects $driver_cell -filter "direction == input && is_clock == 1"]
    if {![llength $input]} {
      set input [get_pins -of_objects $driver_cell -filter "direction == input"]
    }
    set driver_times [insertion [lindex $input 0] $clock ^]
  }
  return [list $clock $kind [get_full_name $pin] [format %.3f $x] [format %.3f $y] \
    [format %.2f [lindex $times 0]] [format %.2f [lindex $times 1]] [expr {$gate eq "" ? "-" : $gate}] \
    [get_full_name $net] $driver_name $driver_x $driver_y \
    [format %.2f [lindex $driver_times 0]] [format %.2f [lindex $driver_times 1]]]
}

# Measure each clock
set sink_rows {}
set lines {}
set clock_drivers {}
set kinds {flops srams others}
foreach name $::env(MXE_CLOCK_NAMES) {
  puts "clock_tree: $corner: measuring $name"
  set port $clock_port($name)
  foreach mark {^ v} {
    set times [edge_arrival $port $name $mark]
    if {![llength $times]} {
      fail "$corner: $name has no arrival at its port"
    }
    set port_edge($name,$mark) $times
  }

  # Sort the register clock pins by kind
  foreach kind $kinds {
    set pins($kind) {}
  }
  foreach {mark edge} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers $edge $name -clock_pins] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(SDF|DFF)} $ref]} {
        set kind flops
      } elseif {[string match fakeram* $ref]} {
        set kind srams
      } else {
        set kind others
      }
      lappend pins($kind) [list $pin $mark]
    }
  }
  if {![llength $pins(flops)]} {
    fail "$corner: $name reaches no flop"
  }

  # Arrivals at the flops, grouped by their gate
  set flop_times {}
  array unset group
  foreach entry $pins(flops) {
    lassign $entry pin mark
    set times [insertion $pin $name $mark]
    lappend flop_times $times
    set gate [clock_gate $pin]
    lappend group($gate) $times
    lappend sink_rows [sink_row $name flop $pin $times $gate]
  }
  lassign [figures $flop_times] count earliest mean latest
  set late_earliest [tcl::mathfunc::min {*}[lmap pair $flop_times {lindex $pair 1}]]
  lappend lines [format "clock_tree: %s %s registers %s skew %.1f late_skew %.1f ps" $name $corner \
    [format_times $count $earliest $mean $latest] [expr {$latest - $earliest}] [expr {$latest - $late_earliest}]]

  # Arrivals at the gates' own clock pins
  set gate_times {}
  set gates {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $name] < 0} continue
    lappend gates [get_full_name $cell]
    set times [insertion $pin $name ^]
    lappend gate_times $times
    lappend sink_rows [sink_row $name gate $pin $times [clock_gate $pin]]
    clock_gate $pin
  }
  if {[llength $gate_times]} {
    lappend lines "clock_tree: $name $corner gates [format_times {*}[figures $gate_times]] ps"
  } else {
    lappend lines "clock_tree: $name $corner gates none"
  }

  # Arrivals at the SRAMs and at any other register, such as a latch
  foreach kind {srams others} {
    set kind_times {}
    foreach entry $pins($kind) {
      lassign $entry pin mark
      set times [insertion $pin $name $mark]
      lappend kind_times $times
      lappend sink_rows [sink_row $name [string range $kind 0 end-1] $pin $times [clock_gate $pin]]
    }
    if {[llength $kind_times]} {
      lappend lines "clock_tree: $name $corner $kind [format_times {*}[figures $kind_times]] ps"
    } elseif {$kind eq "srams"} {
      lappend lines "clock_tree: $name $corner srams none"
    }
  }

  # Spread across the gated flops, and the widest gate
  foreach gate $gates {
    if {![info exists group($gate)]} {
      fail "$corner: gate $gate of $name drives no flop"
    }
  }
  set gated_times {}
  set widest {}
  foreach gate [lsort [array names group]] {
    if {$gate eq ""} continue
    lassign [figures $group($gate)] count earliest mean latest
    set spread [expr {$latest - $earliest}]
    if {![llength $widest] || $spread > [lindex $widest 1]} {
      set widest [list $gate $spread $count $earliest $latest]
    }
    lappend gated_times {*}$group($gate)
  }
  if {[llength $gated_times]} {
    lassign [figures $gated_times] count earliest mean latest
    lappend lines [format "clock_tree: %s %s gated registers %d gates %d earliest %.1f latest %.1f spread %.1f ps" \
      $name $corner $count [llength $gates] $earliest $latest [expr {$latest - $earliest}]]
    lassign $widest gate spread count earliest latest
    lappend lines [format "clock_tree: %s %s widest_gate %s registers %d earliest %.1f latest %.1f spread %.1f ps" \
      $name $corner $gate $count $earliest $latest $spread]
  } else {
    lappend lines "clock_tree: $name $corner gated none"
  }
  if {[info exists group()]} {
    lassign [figures $group()] count earliest mean latest
    lappend lines [format "clock_tree: %s %s ungated registers %d earliest %.1f latest %.1f spread %.1f ps" \
      $name $corner $count $earliest $latest [expr {$latest - $earliest}]]
  } else {
    lappend lines "clock_tree: $name $corner ungated none"
  }
}

# Require extracted wires on every clock net that was traced
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {$estimated} {
  set text ""
}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
  dict set unannotated [string trim $line] 1
}
dict for {driver net_name} $clock_drivers {
  if {[dict exists $unannotated $driver]} {
    fail "$corner: clock net $net_name has no parasitics in $::env(MXE_CLOCK_SPEF)"
  }
}

# Write the report
file mkdir $out
set channel [open $report w]
puts $channel "Clock tree at $corner"
puts $channel ""
puts $channel "database    $::env(MXE_CLOCK_DB)"
puts $channel "parasitics  $::env(MXE_CLOCK_SPEF)"
puts $channel "constraints $::env(MXE_CLOCK_SDC)"
puts $channel ""
puts $channel "Arrivals are insertion delays from the clock port, early and late as timed with the derates."
puts $channel "A mean is taken midway between early and late, and skew and spread are the latest late less the earliest early."
puts $channel "The late skew is the latest late less the earliest late arrival, without the derates' early to late gap."
puts $channel "Registers are the SDF* and DFF* flops, and a gated group is the flops whose nearest gate above is one ICG."
puts $channel ""
foreach line $lines {
  puts $channel $line
  puts $line
}
close $channel
# Each SRAM's clock arrival against the clock pins of the flops that drive its inputs.
# The window is judged on late arrivals at SS and early ones at FF, as the flow places it.
set window_rows {}
set side [expr {$corner eq "FF" ? 0 : 1}]
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  set sram_name [get_full_name $cell]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
  if {[llength $clock_pin] != 1} {
    fail "$corner: SRAM $sram_name has [llength $clock_pin] clock pins"
  }
  set clocks [lmap c [get_property $clock_pin clocks] {get_full_name $c}]
  if {[llength $clocks] != 1} {
    fail "$corner: SRAM $sram_name is clocked by '$clocks', not by one clock"
  }
  set clock [lindex $clocks 0]
  set sram_time [lindex [insertion $clock_pin $clock ^] $side]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set drivers {}
  foreach start [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set pin [get_pins -quiet -of_objects $start -filter "is_clock == 1 && direction == input"]
    if {[llength $pin] != 1} continue
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
    lappend drivers [lindex [insertion $pin $clock ^] $side]
  }
  if {![llength $drivers]} {
    fail "$corner: no flop of $clock drives SRAM $sram_name"
  }
  set drivers [lsort -real $drivers]
  lappend window_rows [list $sram_name $clock [llength $drivers] [format %.2f $sram_time] \
    [format %.2f [lindex $drivers 0]] [format %.2f [lindex $drivers end]]]
}
set window_table $out/sram_window_${corner}.csv
set channel [open $window_table w]
puts $channel "# SRAM clock arrivals against their driving flops at $corner, [expr {$side ? "late" : "early"}] arrivals in ps from the clock port, written by clock_tree.tcl"
puts $channel "corner,sram,clock,drivers,sram_ps,earliest_driver_ps,latest_driver_ps"
foreach row $window_rows {
  puts $channel [join [list $corner {*}$row] ,]
}
close $channel
puts "clock_tree: $corner: wrote [llength $window_rows] SRAMs to $window_table"

set sink_table $out/clock_tree_${corner}_sinks.csv
set channel [open $sink_table w]
puts $channel "clock,kind,pin,x_um,y_um,early_ps,late_ps,gate,net,driver,driver_x_um,driver_y_um,driver_early_ps,driver_late_ps"
foreach row $sink_rows {
  puts $channel [join $row ,]
}
close $channel
puts "clock_tree: $corner: wrote [llength $sink_rows] sinks to $sink_table"
puts [format "clock_tree: %s: wrote %s in %.1f s" $corner $report [expr {([clock milliseconds] - $started) / 1000.0}]]
