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

# Time the SRAM clocks on extracted wires
set report [file join $::env(REPORTS_DIR) 5_2_mxe_sram_clocks.rpt]
file delete $report
mxe_extract 5_2_route_sram
mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, on extracted wires after routing"

# Balance the clock leaves again on the extracted wires, where the trunk comes out earlier and
# the gates' subtrees later than on the global routes
if {[info exists ::env(MXE_LEAF_BALANCE_PS)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  mxe_balance_leaves $::env(MXE_LEAF_BALANCE_PS) 3 extracted
  mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, on extracted wires, with the clock leaves balanced"
}

# Resize the buffers where that centres them better, routing the changed ones again, then
# set their flavours on the new wires
global_route -start_incremental
set cells {}
foreach {name start cell margin} [mxe_size_sram_buffers sizes extracted] {
  if {[lindex [split $start _] 0] ne [lindex [split $cell _] 0]} {
    lappend cells [mxe_sram_clock_buffer [[ord::get_db_block] findInst $name]]
  }
}
if {[llength $cells]} {
  mxe_route_changes $cells {}
  mxe_extract 5_2_route_sram
} else {
  global_route -end_incremental
}
mxe_size_sram_buffers flavours extracted
mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, on extracted wires, with [llength $cells] buffers resized and the flavours chosen"

# Last hold repair, on the extracted wires. Its margin covers only the 2 ps by which sign-off
# read hold worse than the flow's final report (specification, Hold margins).
set ::mxe_route_hold_margin 4.0

# Repeat, since the new buffers' own wires are extracted only after they are routed
for {set pass 1} {$pass <= 3} {incr pass} {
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
  if {![llength $cells]} {
    global_route -end_incremental
    break
  }
  mxe_route_changes $cells {}
  mxe_extract 5_2_route_sram
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "flow: pass $pass, [llength $cells] hold buffers added on the extracted wires, worst hold [format %.1f $worst_hold] ps"
  if {$worst_hold >= $::mxe_route_hold_margin} break
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < $::mxe_route_hold_margin} {
  error "flow: worst hold [format %.1f $worst_hold] ps on extracted wires, under the $::mxe_route_hold_margin ps margin"
}
lassign [mxe_report_sram_clocks $report "SRAM clock arrivals against their drivers in ps, on extracted wires after the last hold repair"] late early

set violations [mxe_route_violations]
if {$violations} {
  error "flow: $violations routing violations left after the last hold repair"
}
if {[llength $late]} {
  puts "flow check: SRAM clocks after a driver: $late"
}
if {[llength $early]} {
  puts "flow check: SRAM clocks more than $::mxe_sram_lead_max ps ahead of a driver: $early"
}

mxe_write_def 5_2_route.def
