# SRAM clock procedures

# Lead in ps of an SRAM clock over each of its driving flops, at both corners
set ::mxe_sram_lead_min 0.0
set ::mxe_sram_lead_max 40.0

# Aim at least 5 ps ahead of the earliest driver, since legalizing and routing move arrivals
set ::mxe_sram_guard 5.0

# Search limits
set ::mxe_sram_buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set ::mxe_sram_reach 80.0
set ::mxe_sram_tries 12

set ::mxe_sram_good_fit 6.0

# Parasitics the search reads
set ::mxe_estimate placement

proc mxe_disconnect_sram_clocks {} {
  set count 0
  foreach inst [mxe_macros] {
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "sram clocks: [$inst getName] has no clock net"
    }
    $pin disconnect
    incr count
  }
  puts "sram clocks: took $count SRAM clock pins off the tree"
}

proc mxe_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mxe_distance_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

proc mxe_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mxe_arrivals {iterm} {
  set pin [mxe_sta_pin $iterm]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Clock pins of the SRAM's driving flops
proc mxe_sram_drivers {inst} {
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [mxe_sta_pin $iterm]
    }
  }
  set block [ord::get_db_block]
  set clock_pins {}
  foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set flop [$block findInst [get_full_name $cell]]
    if {$flop eq "NULL"} continue
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} continue
    if {[get_property [mxe_sta_pin $pin] clocks] eq ""} continue
    lappend clock_pins $pin
  }
  if {![llength $clock_pins]} {
    error "sram clocks: no clocked flop drives $name"
  }
  return $clock_pins
}

# Window of SRAM arrivals: fast low, fast high, slow low, slow high
proc mxe_sram_window {drivers {guard 0.0}} {
  set fast {}
  set slow {}
  foreach pin $drivers {
    lassign [mxe_arrivals $pin] early late
    lappend fast $early
    lappend slow $late
  }
  set fast [lsort -real $fast]
  set slow [lsort -real $slow]
  return [list \
    [expr {[lindex $fast end] - $::mxe_sram_lead_max}] [expr {[lindex $fast 0] - $::mxe_sram_lead_min - $guard}] \
    [expr {[lindex $slow end] - $::mxe_sram_lead_max}] [expr {[lindex $slow 0] - $::mxe_sram_lead_min - $guard}]]
}

# Tree nets ahead of clock gates and SRAM buffers
proc mxe_tree_nets {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# Candidates: net, driver arrivals, distance
proc mxe_candidates {nets target} {
  set candidates {}
  foreach net $nets {
    set driver [mxe_driver $net]
    if {$driver eq ""} {
      set arrivals {0.0 0.0}
    } else {
      set arrivals [mxe_arrivals $driver]
    }
    set distance 1e9
    foreach iterm [$net getITerms] {
      set distance [expr {min($distance, [mxe_distance_um [mxe_pin_center $iterm] $target])}]
    }
    if {$distance <= $::mxe_sram_reach} {
      lappend candidates [list $net {*}$arrivals $distance]
    }
  }
  return $candidates
}

# Miss outside the window in ps. A clock later than a driver costs hold buffers, while
# one too early only costs setup slack on the SRAM inputs, so the late side weighs ten times.
proc mxe_window_miss {fast slow window} {
  lassign $window fast_low fast_high slow_low slow_high
  set miss 0.0
  set miss [expr {$miss + max(0.0, $fast_low - $fast, 10.0 * ($fast - $fast_high))}]
  set miss [expr {$miss + max(0.0, $slow_low - $slow, 10.0 * ($slow - $slow_high))}]
  return $miss
}

# Offset from the window middle
proc mxe_window_offset {fast slow window} {
  lassign $window fast_low fast_high slow_low slow_high
  return [expr {abs($fast - ($fast_low + $fast_high) / 2.0) + abs($slow - ($slow_low + $slow_high) / 2.0)}]
}

# Buffer beside the SRAM clock pin
proc mxe_sram_buffer {inst index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::mxe_sram_buffer_cells 0]]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net

  set macro [$inst getBBox]
  lassign [mxe_pin_center [$inst findITerm clk]] x y
  set gap [mxe_dbu 1.0]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Size the buffer and hang it on a net. On global routes each edit is routed at once,
# so that the arrivals read back include the new wire.
proc mxe_attach {buffer cell net} {
  if {$::mxe_estimate eq "global_routing"} {
    global_route -start_incremental
  }
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  if {$::mxe_estimate eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_parasitics -$::mxe_estimate
}

# Tune one SRAM clock, returning the delay from tree net to SRAM
proc mxe_tune_sram_clock {inst buffer nets delays} {
  lassign $delays fast_delay slow_delay
  set window [mxe_sram_window [mxe_sram_drivers $inst] $::mxe_sram_guard]
  set sram_pin [$inst findITerm clk]

  # Rank by predicted miss, offset and length
  set ranked {}
  foreach candidate [mxe_candidates $nets [mxe_pin_center $sram_pin]] {
    lassign $candidate net fast slow distance
    set fast [expr {$fast + $fast_delay}]
    set slow [expr {$slow + $slow_delay}]
    lappend ranked [list $net [mxe_window_miss $fast $slow $window] \
      [expr {[mxe_window_offset $fast $slow $window] + 0.2 * $distance}]]
  }
  if {![llength $ranked]} {
    error "sram clocks: no tree net within $::mxe_sram_reach um of [$inst getName]"
  }
  set ranked [lsort -real -index 2 $ranked]
  set ranked [lsort -real -index 1 $ranked]

  set best ""
  foreach entry [lrange $ranked 0 [expr {$::mxe_sram_tries - 1}]] {
    set net [lindex $entry 0]
    foreach cell $::mxe_sram_buffer_cells {
      mxe_attach $buffer $cell $net
      lassign [mxe_arrivals $sram_pin] fast slow
      set result [list $net $cell [mxe_window_miss $fast $slow $window] [mxe_window_offset $fast $slow $window]]
      if {$best eq "" || [lindex $result 2] < [lindex $best 2] ||
          ([lindex $result 2] == [lindex $best 2] && [lindex $result 3] < [lindex $best 3])} {
        set best $result
      }
    }
    if {[lindex $best 2] == 0.0 && [lindex $best 3] < $::mxe_sram_good_fit} break
  }
  lassign $best net cell miss
  mxe_attach $buffer $cell $net
  puts [format "sram clocks: %s on %s through %s, miss %.1f ps" [$inst getName] [$net getName] $cell $miss]

  set driver [mxe_driver $net]
  set net_fast 0.0
  set net_slow 0.0
  if {$driver ne ""} {
    lassign [mxe_arrivals $driver] net_fast net_slow
  }
  lassign [mxe_arrivals $sram_pin] fast slow
  return [list [expr {$fast - $net_fast}] [expr {$slow - $net_slow}]]
}

proc mxe_sram_late {inst guard} {
  lassign [mxe_sram_window [mxe_sram_drivers $inst] $guard] fast_low fast_high slow_low slow_high
  lassign [mxe_arrivals [$inst findITerm clk]] fast slow
  return [expr {$fast > $fast_high || $slow > $slow_high}]
}

# Hang each SRAM on the register tree through its own buffer. Every SRAM hung later loads
# the tree and legalizing moves the buffers, so SRAMs that then fall behind a driver are tuned again.
proc mxe_hang_sram_clocks {port} {
  set nets [mxe_tree_nets $port]
  set delays {12.0 25.0}
  set buffers {}
  set index 0
  foreach inst [mxe_macros] {
    set buffer [mxe_sram_buffer $inst $index]
    lappend buffers $inst $buffer
    lassign [mxe_tune_sram_clock $inst $buffer $nets $delays] fast slow
    set delays [list [expr {([lindex $delays 0] + $fast) / 2}] [expr {([lindex $delays 1] + $slow) / 2}]]
    incr index
  }

  for {set pass 2} {$pass <= 6} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    set retune {}
    foreach {inst buffer} $buffers {
      if {[mxe_sram_late $inst 1.0]} {
        lappend retune $inst $buffer
      }
    }
    puts "sram clocks: pass $pass, [expr {[llength $retune] / 2}] SRAMs to tune again"
    if {![llength $retune]} break
    foreach {inst buffer} $retune {
      mxe_tune_sram_clock $inst $buffer $nets $delays
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Tune SRAMs that drifted after a driver on global routes
proc mxe_retune_sram_clocks {port} {
  set ::mxe_estimate global_routing
  set nets [mxe_tree_nets $port]
  set count 0
  foreach inst [mxe_macros] {
    if {![mxe_sram_late $inst 0.0]} continue
    set buffer [mxe_driver [[$inst findITerm clk] getNet]]
    if {$buffer eq ""} {
      error "sram clocks: [$inst getName] has no clock buffer"
    }
    set buffer [$buffer getInst]
    set driver [mxe_driver [[$buffer findITerm A] getNet]]
    lassign [mxe_arrivals [$inst findITerm clk]] fast slow
    set net_fast 0.0
    set net_slow 0.0
    if {$driver ne ""} {
      lassign [mxe_arrivals $driver] net_fast net_slow
    }
    mxe_tune_sram_clock $inst $buffer $nets [list [expr {$fast - $net_fast}] [expr {$slow - $net_slow}]]
    incr count
  }
  if {$count} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "sram clocks: tuned $count SRAMs again on global routes"
}

# Report SRAM leads, returning the SRAMs clocked after a driver and those clocked too early
proc mxe_report_sram_clocks {path title} {
  set late_srams {}
  set early_srams {}
  set file [open $path a]
  puts $file "$title"
  puts $file [format "%-40s %-22s %8s %8s %8s %8s %8s %8s %5s" sram "tree net" "fast" "drivers" "lead" "slow" "drivers" "lead" flops]
  foreach inst [mxe_macros] {
    set drivers [mxe_sram_drivers $inst]
    set fast {}
    set slow {}
    foreach pin $drivers {
      lassign [mxe_arrivals $pin] early late
      lappend fast $early
      lappend slow $late
    }
    set fast [lsort -real $fast]
    set slow [lsort -real $slow]
    lassign [mxe_arrivals [$inst findITerm clk]] sram_fast sram_slow
    set tree_net "-"
    set buffer [mxe_driver [[$inst findITerm clk] getNet]]
    if {$buffer ne ""} {
      set tree_net [[[[$buffer getInst] findITerm A] getNet] getName]
    }
    set leads [list \
      [expr {[lindex $fast 0] - $sram_fast}] [expr {[lindex $fast end] - $sram_fast}] \
      [expr {[lindex $slow 0] - $sram_slow}] [expr {[lindex $slow end] - $sram_slow}]]
    puts $file [format "%-40s %-22s %8.1f %8s %8s %8.1f %8s %8s %5d" [$inst getName] \
      [string range $tree_net 0 21] \
      $sram_fast [format "%.0f..%.0f" [lindex $fast 0] [lindex $fast end]] \
      [format "%.0f..%.0f" [lindex $leads 0] [lindex $leads 1]] \
      $sram_slow [format "%.0f..%.0f" [lindex $slow 0] [lindex $slow end]] \
      [format "%.0f..%.0f" [lindex $leads 2] [lindex $leads 3]] [llength $drivers]]
    if {min([lindex $leads 0], [lindex $leads 2]) < $::mxe_sram_lead_min - 0.05} {
      lappend late_srams [$inst getName]
    }
    if {max([lindex $leads 1], [lindex $leads 3]) > $::mxe_sram_lead_max + 0.05} {
      lappend early_srams [$inst getName]
    }
  }
  puts $file ""
  close $file
  return [list $late_srams $early_srams]
}

# Delay cells for SRAM clocks that lead their drivers too far on extracted wires, with
# their added delay at the fast and slow corners, which each pass measures again
set ::mxe_sram_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set ::mxe_sram_delay_estimates {BUFx2_ASAP7_75t_R {14.0 33.0} BUFx2_ASAP7_75t_L {7.0 16.0} BUFx2_ASAP7_75t_SL {6.5 11.0} swap {2.0 5.0}}
set ::mxe_sram_delay_guard 2.0

proc mxe_extract {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Put a delay cell ahead of an SRAM's clock buffer, beside it. The buffer keeps driving the
# wire to the SRAM, so the delay cell sees only its input pin.
proc mxe_sram_add_delay {inst cell index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set sram_buffer [[mxe_driver [[$inst findITerm clk] getNet]] getInst]
  set input [$sram_buffer findITerm A]
  set old [$input getNet]
  set buffer [odb::dbInst_create $block $master "sram_clock_delay_$index"]
  set net [odb::dbNet_create $block "sram_clock_delayed_$index"]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $old
  lassign [$sram_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$sram_buffer getOrient]
  $buffer setPlacementStatus PLACED
  return [list $buffer $old $net]
}

# Delay each SRAM clock that leads its drivers by more than the window at either corner,
# choosing the cell that lands nearest the window's middle without passing its late edge
proc mxe_sram_delay_pass {pass} {
  set added {}
  set index 0
  foreach inst [mxe_macros] {
    incr index
    set window [mxe_sram_window [mxe_sram_drivers $inst] $::mxe_sram_delay_guard]
    lassign $window fast_low fast_high slow_low slow_high
    lassign [mxe_arrivals [$inst findITerm clk]] fast slow
    set need [expr {max($fast_low - $fast, $slow_low - $slow)}]
    if {$need <= 0.0} continue
    set best ""
    foreach cell $::mxe_sram_delay_cells {
      lassign [dict get $::mxe_sram_delay_estimates $cell] fast_delay slow_delay
      if {$fast + $fast_delay > $fast_high || $slow + $slow_delay > $slow_high} continue
      set miss [expr {max(0.0, $fast_low - $fast - $fast_delay) + max(0.0, $slow_low - $slow - $slow_delay)}]
      set offset [mxe_window_offset [expr {$fast + $fast_delay}] [expr {$slow + $slow_delay}] $window]
      if {$best eq "" || $miss < [lindex $best 1] || ($miss == [lindex $best 1] && $offset < [lindex $best 2])} {
        set best [list $cell $miss $offset]
      }
    }

    # Swap an LVT clock buffer to its RVT twin where no delay cell fits, for a few ps more
    set sram_buffer [[mxe_driver [[$inst findITerm clk] getNet]] getInst]
    set slower [regsub {_ASAP7_75t_L$} [[$sram_buffer getMaster] getName] {_ASAP7_75t_R}]
    if {$best eq "" && $slower ne [[$sram_buffer getMaster] getName]} {
      lassign [dict get $::mxe_sram_delay_estimates swap] fast_delay slow_delay
      if {$fast + $fast_delay <= $fast_high && $slow + $slow_delay <= $slow_high} {
        $sram_buffer swapMaster [[ord::get_db] findMaster $slower]
        lappend added $inst swap $fast $slow $sram_buffer "" ""
        puts [format "sram clocks: pass %d, %s leads by %.1f ps too much, swapping its buffer to %s" $pass [$inst getName] $need $slower]
        continue
      }
    }
    if {$best eq ""} {
      puts [format "sram clocks: pass %d, %s leads by %.1f ps too much, and no delay cell fits" $pass [$inst getName] $need]
      continue
    }
    set cell [lindex $best 0]
    lassign [mxe_sram_add_delay $inst $cell "${pass}_$index"] buffer old net
    lappend added $inst $cell $fast $slow $buffer $old $net
    puts [format "sram clocks: pass %d, %s leads by %.1f ps too much, adding %s" $pass [$inst getName] $need $cell]
  }
  return $added
}

# Learn each cell's delay from the arrivals before and after a pass
proc mxe_sram_learn_delays {added} {
  set sums {}
  foreach {inst cell fast slow buffer old net} $added {
    lassign [mxe_arrivals [$inst findITerm clk]] fast_now slow_now
    dict lappend sums $cell [list [expr {$fast_now - $fast}] [expr {$slow_now - $slow}]]
  }
  dict for {cell samples} $sums {
    set fast_total 0.0
    set slow_total 0.0
    foreach sample $samples {
      set fast_total [expr {$fast_total + [lindex $sample 0]}]
      set slow_total [expr {$slow_total + [lindex $sample 1]}]
    }
    set count [llength $samples]
    dict set ::mxe_sram_delay_estimates $cell [list [expr {$fast_total / $count}] [expr {$slow_total / $count}]]
    puts [format "sram clocks: %s adds %.1f ps fast and %.1f ps slow, from %d SRAMs" $cell \
      [expr {$fast_total / $count}] [expr {$slow_total / $count}] $count]
  }
}
