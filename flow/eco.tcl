# Kit update ECO

set results $::env(MXE_ECO_RESULTS)
set reports $::env(MXE_ECO_REPORTS)
file mkdir $results $reports

# Read the banned cells, one master name or glob a line
set banned_list $::env(MXE_BANNED_CELLS)
set file [open $banned_list]
set banned {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^[A-Za-z0-9_*?]+$} $line]} {
    error "eco: $banned_list: '$line' is not a cell name or glob of * and ?"
  }
  if {$line in $banned} {
    error "eco: $banned_list: '$line' is listed twice"
  }
  lappend banned $line
}
close $file
if {![llength $banned]} {
  error "eco: $banned_list lists no cells"
}
puts "eco: [llength $banned] banned cell patterns from $banned_list"

proc mxe_eco_banned {master} {
  foreach pattern $::banned {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Read the late Liberty at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(MXE_ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
# Check that the banned cells are gone from it
foreach cell [get_lib_cells -quiet *] {
  if {[mxe_eco_banned [get_name $cell]]} {
    error "eco: the late Liberty still holds the banned cell [get_name $cell]"
  }
}

read_db $::env(MXE_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] eco_layers.tcl]

# Allowed cell of the same function for a banned one. Each buffer becomes a BUFx12, the
# strongest allowed, which is narrower than every banned buffer and fits where it stands.
# SLVT XOR2 and XNOR2 take their LVT twins, whose layout differs only in the implant.
set replacements {
  {^BUF\w+_ASAP7_75t_(L|R|SL)$} {BUFx12_ASAP7_75t_\1}
  {^(XOR2|XNOR2)(\w+)_ASAP7_75t_SL$} {\1\2_ASAP7_75t_L}
}

proc mxe_eco_replacement {master} {
  if {![mxe_eco_banned $master]} {
    return ""
  }
  foreach {pattern target} $::replacements {
    if {[regsub $pattern $master $target target]} {
      if {[mxe_eco_banned $target]} {
        error "eco: the replacement $target of $master is banned too"
      }
      return $target
    }
  }
  error "eco: no replacement for the banned cell $master"
}

# Check that every pattern matches a kit cell and that each banned cell has a replacement in it
set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    lappend masters [$master getName]
  }
}
foreach pattern $banned {
  set matched [lsearch -all -inline -glob $masters $pattern]
  if {![llength $matched]} {
    error "eco: $banned_list: $pattern matches no cell of the kit"
  }
  foreach master $matched {
    set target [mxe_eco_replacement $master]
    if {[$db findMaster $target] eq "NULL"} {
      error "eco: the replacement $target of $master is not in the kit"
    }
  }
}

# Keep the flow's choice of cells and bar the banned ones, which the late Liberty lacks anyway
set_dont_use [get_lib_cells -quiet [concat $::env(MXE_ECO_DONT_USE) $banned]]

# Name, master, place and orientation of every instance but fill
proc mxe_eco_snapshot {} {
  set facts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set facts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $facts
}

# Instances added or changed since the start
proc mxe_eco_changed {start} {
  set now [mxe_eco_snapshot]
  set block [ord::get_db_block]
  set changed {}
  dict for {name facts} $now {
    if {![dict exists $start $name] || [dict get $start $name] ne $facts} {
      lappend changed [$block findInst $name]
    }
  }
  return $changed
}

# Pin shapes of a master, by pin
proc mxe_eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Signal nets of new and moved cells, and of cells whose new master has other pin shapes.
# A threshold swap keeps every shape, so its wires stay.
proc mxe_eco_touched_nets {start changed} {
  set db [ord::get_db]
  set nets {}
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] master x y orient
      if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] &&
          [mxe_eco_pin_shapes [$db findMaster $master]] eq [mxe_eco_pin_shapes [$inst getMaster]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Print the worst slack at both corners
proc mxe_eco_slack {step} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "eco: %-26s setup %7.1f ps  hold %7.1f ps  setup tns %8.1f ps" $step $setup $hold $tns]
  return [list $setup $hold]
}

# Extract with the late rules, and time each corner on the result
proc mxe_eco_extract {name} {
  set spef [file join $::env(MXE_ECO_RESULTS) $name.spef]
  extract_parasitics -ext_model_file $::env(MXE_KIT_LATE)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set start [mxe_eco_snapshot]

# Extract the first close's wires while every pin still meets its wire
set ::clock_tree_built 1
read_sdc $::env(MXE_SDC_FILE)
set_propagated_clock [all_clocks]
mxe_eco_extract eco_start

# Swap each banned instance
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set target [mxe_eco_replacement $master]
  if {$target eq ""} continue

  # Keep the lower left corner, which a mirrored cell would otherwise shift by the change of width
  lassign [$inst getLocation] x y
  $inst swapMaster [$db findMaster $target]
  $inst setLocation $x $y
  dict incr swaps "$master -> $target"
}
set file [open [file join $reports eco_swaps.rpt] w]
set total 0
dict for {swap count} [lsort -stride 2 $swaps] {
  puts $file [format "%-44s %4d" $swap $count]
  incr total $count
}
puts $file [format "%-44s %4d" total $total]
close $file
puts "eco: swapped $total banned instances"
mxe_eco_slack "swapped"

# Write the synthesized netlist with the same swaps, as the reference of the ECO's equivalence
set file [open $::env(MXE_ECO_SYNTH)]
set netlist [read $file]
close $file
set mapping {}
foreach master [lsort -unique [regexp -all -inline {\m\w+_ASAP7_75t_\w+\M} $netlist]] {
  set target [mxe_eco_replacement $master]
  if {$target ne ""} {
    lappend mapping $master $target
  }
}
file mkdir [file dirname $::env(MXE_ECO_SYNTH_OUT)]
set file [open $::env(MXE_ECO_SYNTH_OUT) w]
puts -nonewline $file [string map $mapping $netlist]
close $file
puts "eco: wrote $::env(MXE_ECO_SYNTH_OUT) with [expr {[llength $mapping] / 2}] banned cell types swapped"

# Keep the spare flops as they are, like the spare gates, so that a later change finds them as planned
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "eco: kept $spares spare flops untouched"

# Repair to zero slack, since timing here is on wires extracted with the late rules as at
# sign-off. Nets that repair changes are estimated from their global routes.
set routed_slack {}
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  remove_fillers
  repair_design
  mxe_eco_slack "round $round design rules"
  repair_timing -setup -setup_margin 0 -sequence "sizeup,vt_swap,buffer"
  mxe_eco_slack "round $round setup"
  repair_timing -hold -hold_margin 0
  mxe_eco_slack "round $round hold"

  # Place the new and resized cells around the others, which stay locked
  set changed [mxe_eco_changed $start]
  set statuses {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  set changed [mxe_eco_changed $start]
  mxe_eco_slack "round $round placed"

  # Route the touched nets again. Repair also takes the wires off the nets that it tried,
  # and the router wires those too.
  set touched [mxe_eco_touched_nets $start $changed]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [llength $changed] instances changed, [llength $touched] nets routed again"
  global_route -end_incremental
  set drc [file join $reports eco_route_drc.rpt]
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  set file [open $drc]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "eco: round $round detailed route, $violations violations left"
  if {$violations} {
    error "eco: $violations routing violations left, see $drc"
  }
  if {![design_is_routed -verbose]} {
    error "eco: nets are left unrouted"
  }
  set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
  if {$antennas} {
    error "eco: $antennas antenna violations, see [file join $reports eco_antennas.rpt]"
  }

  # Fill the rows again
  filler_placement $::env(MXE_ECO_FILL_CELLS)
  check_placement
  global_connect
  mxe_eco_extract eco_round$round
  set routed_slack [mxe_eco_slack "round $round routed"]
  if {[lindex $routed_slack 0] >= 0 && [lindex $routed_slack 1] >= 0} break
}

# Reports on the ECO's own wires
set timing [file join $reports eco_timing.rpt]
tee -file $timing -quiet {report_worst_slack -max -digits 1}
tee -file $timing -append -quiet {report_tns -digits 1}
tee -file $timing -append -quiet {report_worst_slack -min -digits 1}
tee -file $timing -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $timing -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
puts "eco: wrote $timing"

# Count the changes and any banned instance left
set changed [mxe_eco_changed $start]
set added 0
foreach inst $changed {
  if {![dict exists $start [$inst getName]]} {
    incr added
  }
}
set left {}
foreach inst [$block getInsts] {
  if {[mxe_eco_banned [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
puts "eco: [llength $changed] instances changed or added ($added added) of [dict size $start], [llength $left] banned left"
if {[llength $left]} {
  error "eco: banned instances left: [lrange $left 0 9]"
}
if {[lindex $routed_slack 0] < 0 || [lindex $routed_slack 1] < 0} {
  puts "eco check: slack on the ECO's wires is negative"
}

# Write the ECO as the fill stage of its flow variant
write_db [file join $results 6_1_fill.odb]
write_sdc [file join $results 6_1_fill.sdc]
puts "eco: wrote [file join $results 6_1_fill.odb]"
