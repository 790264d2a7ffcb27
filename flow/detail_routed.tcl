# Checks after detailed routing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

set ::mxe_route_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt]

proc mxe_route_violations {} {
  if {![file exists $::mxe_route_drc]} {
    error "flow: the router wrote no violation report $::mxe_route_drc"
  }
  set file [open $::mxe_route_drc]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $violations
}

# Place the given cells around the others, which stay locked, and route their nets again
proc mxe_route_changes {cells nets} {
  set block [ord::get_db_block]
  set statuses {}
  foreach inst [$block getInsts] {
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::mxe_route_drc -droute_end_iter 64 -verbose 1
  if {![design_is_routed -verbose]} {
    error "flow: nets are left unrouted"
  }
  puts "flow: routed [llength $cells] new cells and [llength $nets] nets again, [mxe_route_violations] violations"
}

set violations [mxe_route_violations]
puts "flow: detailed route, $violations violations left, see $::mxe_route_drc"
if {$violations} {
  error "flow: $violations routing violations left"
}

# Time the SRAM clocks on extracted wires. The tree and the global routes leave the drivers'
# slow arrivals about 20 ps off, so the window can only be set here.
set report [file join $::env(REPORTS_DIR) 5_2_mxe_sram_clocks.rpt]
file delete $report
mxe_extract 5_2_route_sram
mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, on extracted wires after routing"

# Delay the SRAMs that lead their drivers too far, a cell a pass
set delays {}
for {set pass 1} {$pass <= 4} {incr pass} {
  global_route -start_incremental
  set added [mxe_sram_delay_pass $pass]
  if {![llength $added]} {
    global_route -end_incremental
    break
  }
  set cells {}
  set nets {}
  foreach {inst cell fast slow buffer old net} $added {
    if {$cell ne "swap"} {
      lappend cells $buffer
      lappend nets $old $net
    }
  }
  mxe_route_changes $cells $nets
  mxe_extract 5_2_route_sram
  mxe_sram_learn_delays $added
  lappend delays {*}[lmap {inst cell fast slow buffer old net} $added {set buffer}]
}
lassign [mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, after [llength $delays] delay cells and swaps"] late early

# Repair hold on the SRAM inputs that the later clocks cost. The wires are extracted here, so
# the margin covers only the 2 ps by which sign-off read hold worse than the flow's final report.
set ::mxe_route_hold_margin 4.0
if {[llength $delays]} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::mxe_route_hold_margin
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend cells $inst
    }
  }
  mxe_route_changes $cells {}
  mxe_extract 5_2_route_sram
  puts "flow: [llength $cells] hold buffers added after the SRAM delays, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

set violations [mxe_route_violations]
if {$violations} {
  error "flow: $violations routing violations left after the SRAM clock delays"
}
if {[llength $early]} {
  puts "flow check: SRAM clocks more than $::mxe_sram_lead_max ps ahead of a driver: $early"
}

mxe_write_def 5_2_route.def
