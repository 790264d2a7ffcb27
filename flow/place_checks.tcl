# Flow checks after global placement
source [file join [file dirname [info script]] common.tcl]
mxe_load_floorplan

set block [ord::get_db_block]
set failures {}

# Constraints that name nothing count as errors
tee -variable sdc_log -quiet [list read_sdc $::env(MXE_SDC_FILE)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing|no .* match} $line]} {
    lappend failures "constraints: $line"
  }
}

# Unconstrained endpoints and unclocked registers
tee -variable setup_log -quiet {check_setup -unconstrained_endpoints -no_clock}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning|WARNING} $line]} {
    lappend failures "check_setup: $line"
  }
}

# Macros inside the core, on grid and tracks, apart and in their slot's orientation
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set m4 [[[ord::get_db] getTech] findLayer M4]
set tracks [$block findTrackGrid $m4]
set track_y [$tracks getGridY]
set boxes {}
foreach inst [mxe_macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[lsearch -exact -integer -sorted $track_y $center] < 0} {
    lappend failures "macro $name has its pins off the M4 tracks"
  }
  set slot [mxe_macro_slot $inst]
  if {$slot eq "" || [lindex $::mxe_slot($slot) 2] ne [$inst getOrient]} {
    lappend failures "macro $name is in orientation [$inst getOrient], not that of slot '$slot'"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# Clock gates of the netlist unchanged
set netlist [open [file join $::env(RESULTS_DIR) 1_2_yosys.v]]
set gates [regexp -all -inline -line {^\s*(ICG\w+)\s+\\?(\S+)} [read $netlist]]
close $netlist
set changed 0
foreach {match master name} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    incr changed
  }
}
if {$changed} {
  lappend failures "$changed of [expr {[llength $gates] / 3}] clock gates were removed or resized"
}

# Every supply pin on its supply net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supply < 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supply
    }
  }
}
if {$open_supply} {
  lappend failures "$open_supply supply pins are not connected"
}

# Timing at the slow corner
set report [file join $::env(REPORTS_DIR) 3_3_mxe_timing.rpt]
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance}}
puts "flow: global placement, [exec head -1 $report]"

mxe_write_def 3_3_place_gp.def

if {[llength $failures]} {
  foreach failure $failures {
    puts "flow check: $failure"
  }
  error "flow: [llength $failures] checks failed after global placement"
}
puts "flow: checks after global placement passed"
