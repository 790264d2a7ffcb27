# Scan chain stitching
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]

# Chains 0 to 15 on clk, chain 16 on ring_clk
set ::mxe_chain_clocks [concat [lrepeat 16 clk] ring_clk]

# Place the cells first, so that the chains can follow their locations
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Add the spare cells where the plan puts them, so that the spare flops join the chains
source [file join [file dirname [info script]] spares.tcl]

# Clock of each flop, and the scan flops of each clock
# The reset synchronizers' flops are no scan flops, but a synchronizer on the other clock can take
# its data from them, so their clocks are needed to find that synchronizer's first stage.
array unset ::mxe_domain
array set source_of {}
set members(clk) {}
set members(ring_clk) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![mxe_is_flop $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set key [$net getName]
  if {![info exists source_of($key)]} {
    set source_of($key) [mxe_clock_source $net]
  }
  set clock $source_of($key)
  if {$clock ni {clk ring_clk}} {
    error "scan: [$inst getName] is clocked from '$clock', not from clk or ring_clk"
  }
  set ::mxe_domain([$inst getName]) $clock
  if {[string match SDFH* $master]} {
    lappend members($clock) $inst
  }
}

# A flop whose data comes from the other clock within a few cells is a synchronizer's first stage
proc mxe_first_stage {flop} {
  set clock $::mxe_domain([$flop getName])
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set driver [mxe_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[mxe_is_flop [[$inst getMaster] getName]]} {
        if {[info exists ::mxe_domain([$inst getName])] && $::mxe_domain([$inst getName]) ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Strips of equal size from west to east, each run up its west half and down its east half,
# so that both ends of a chain lie near the scan pins on the south edge
proc mxe_order_chains {flops count} {
  set entries {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend entries [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $entries [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $chains
}

# Move the nearest flop that is no first stage to the end of the chain
proc mxe_fix_chain_end {chain} {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [mxe_first_stage [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

proc mxe_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set chains [concat [mxe_order_chains $members(clk) 16] [mxe_order_chains $members(ring_clk) 1]]

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out; SDFH has only QN, so the chains invert
set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $report "# chain clock length first last"
set index 0
set stitched {}
foreach chain $chains clock $::mxe_chain_clocks {
  set chain [mxe_fix_chain_end $chain]
  lappend stitched $chain
  set net [mxe_port_net "scan_in\[$index\]"]
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set q [$flop findITerm QN]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_${index}_$position"]
      $q connect $net
    }
    incr position
  }

  # The scan output was tied low; drop the tie cells and buffers that now drive nothing
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }

  puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "scan: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $report
puts "scan: wrote [file join $::env(RESULTS_DIR) scan_chains.txt]"

# Write the order for the test team and for the reorder after the clock tree
mxe_write_scan_order $stitched [file join $::env(RESULTS_DIR) 3_scan_order.txt]
file copy -force [file join $::env(RESULTS_DIR) 3_scan_order.txt] [file join $::env(RESULTS_DIR) scan_order.txt]
