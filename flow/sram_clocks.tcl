# SRAM clock procedures

# Lead in ps of an SRAM clock over each of its driving flops, at both corners
set ::mxe_sram_lead_min 0.0
set ::mxe_sram_lead_max 40.0

# Size the SRAM buffers against leads that leave room for the late kit, because the ECO may not
# touch the clock tree. In the trials of release 2.0 its wire capacitance lengthened the longest
# slow lead by 1.1 to 2.1 ps and shortened the shortest fast lead by 0.4 to 0.7 ps.
set ::mxe_sram_slow_guard 2.5
set ::mxe_sram_fast_guard 1.2

# Each SRAM's clock chain before the tree is built: two delay cells, then a buffer beside the
# clock pin. The tree builder balances the first delay cell's input like a flop's clock pin,
# counting the time behind it, and taking one or both delay cells out afterwards lands the
# SRAM that much ahead of its drivers (specification, Clock structure). One RVT delay cell
# left coefficient buffer 1 0.3 ps late at FF, two RVT ones made the tree 15 ps later, two
# LVT ones left two banks late, and two SLVT ones kept every SRAM 5 ps inside the window
# (run route-mc7 and its trials).
set ::mxe_sram_delay_cell BUFx2_ASAP7_75t_SL
set ::mxe_sram_delay_stages {fakeram_256x64 2 fakeram_256x128 2}
set ::mxe_sram_buffer_cell BUFx4_ASAP7_75t_L

# Cells that the SRAM's buffer may become once the delay cell is out. On global routes only
# the flavours of its size, which share its footprint and need no new wires.
set ::mxe_sram_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set ::mxe_sram_buffer_flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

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
    [expr {[lindex $fast end] - $::mxe_sram_lead_max}] \
    [expr {[lindex $fast 0] - $::mxe_sram_lead_min - $::mxe_sram_fast_guard - $guard}] \
    [expr {[lindex $slow end] - $::mxe_sram_lead_max + $::mxe_sram_slow_guard}] \
    [expr {[lindex $slow 0] - $::mxe_sram_lead_min - $guard}]]
}

# Buffer beside the SRAM clock pin
proc mxe_sram_buffer {inst index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::mxe_sram_buffer_cell]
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

proc mxe_extract {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}


# Chain each SRAM clock pin behind its buffer and two delay cells, all beside the pin, on the
# SRAM's clock net, so that the tree builder takes the chain's input as one of its sinks
proc mxe_chain_sram_clocks {} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::mxe_sram_delay_cell]
  set index 0
  foreach inst [mxe_macros] {
    set root [[$inst findITerm clk] getNet]
    if {$root eq "NULL"} {
      error "sram clocks: [$inst getName] has no clock net"
    }
    set buffer [mxe_sram_buffer $inst $index]
    lassign [$buffer getLocation] x y
    set load [$buffer findITerm A]
    set stages [dict get $::mxe_sram_delay_stages [[$inst getMaster] getName]]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
      set delay [odb::dbInst_create $block $delay_master "sram_clock_delay_${index}_$stage"]
      set net [odb::dbNet_create $block "sram_clock_delayed_${index}_$stage"]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      $load connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set load [$delay findITerm A]
    }
    $load connect $root
    incr index
  }
  set_dont_touch [get_cells sram_clock_delay_*]
  detailed_placement
  puts "sram clocks: chained $index SRAM clock pins behind a buffer and one or two $::mxe_sram_delay_cell"
}

# Join the loads of a delay cell's output to its input net, leaving the cell unconnected
proc mxe_skip_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm connect $input
    }
  }
  [$delay findITerm A] disconnect
}

# Undo mxe_skip_delay for the one load given
proc mxe_restore_delay {delay load} {
  set output [[$delay findITerm Y] getNet]
  [$delay findITerm A] connect [$load getNet]
  $load connect $output
}

# Take the delay cells out of each SRAM's chain, one or both, whichever with its buffer's
# best size and Vt keeps the SRAM's clock furthest inside the window at both corners
proc mxe_bypass_sram_delays {} {
  set block [ord::get_db_block]
  unset_dont_touch [get_cells sram_clock_delay_*]
  set index 0
  set counts {1 0 2 0}
  foreach inst [mxe_macros] {
    set first [$block findInst "sram_clock_delay_${index}_0"]
    set second [$block findInst "sram_clock_delay_${index}_1"]
    if {$first eq "NULL"} {
      error "sram clocks: [$inst getName] has lost its delay cell"
    }
    set buffer [mxe_sram_clock_buffer $inst]
    mxe_skip_delay $first
    lassign [mxe_size_sram_buffer $inst sizes placement] one_cell one_margin
    if {$second eq "NULL"} {
      dict incr counts 1
      puts [format "sram clocks: %s its delay cell out, buffer %s, %.1f ps inside the window" [$inst getName] $one_cell $one_margin]
      incr index
      continue
    }
    mxe_skip_delay $second
    lassign [mxe_size_sram_buffer $inst sizes placement] two_cell two_margin
    if {$one_margin > $two_margin} {
      mxe_restore_delay $second [$buffer findITerm A]
      $buffer swapMaster [[ord::get_db] findMaster $one_cell]
      estimate_parasitics -placement
      dict incr counts 1
      puts [format "sram clocks: %s one delay cell out, buffer %s, %.1f ps inside the window (both out: %.1f ps)" \
        [$inst getName] $one_cell $one_margin $two_margin]
    } else {
      dict incr counts 2
      puts [format "sram clocks: %s both delay cells out, buffer %s, %.1f ps inside the window (one out: %.1f ps)" \
        [$inst getName] $two_cell $two_margin $one_margin]
    }
    incr index
  }
  set removed 0
  foreach delay [$block getInsts] {
    if {![string match sram_clock_delay_* [$delay getName]]} continue
    if {[[$delay findITerm A] getNet] ne "NULL"} continue
    set net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "sram clocks: took out $removed delay cells; one out for [dict get $counts 1] SRAMs, both for [dict get $counts 2]"
}

# Least distance in ps of an SRAM's clock to the window's edges at either corner; negative is a miss
proc mxe_sram_margin {inst} {
  lassign [mxe_sram_window [mxe_sram_drivers $inst]] fast_low fast_high slow_low slow_high
  lassign [mxe_arrivals [$inst findITerm clk]] fast slow
  return [expr {min($fast - $fast_low, $fast_high - $fast, $slow - $slow_low, $slow_high - $slow)}]
}

proc mxe_sram_clock_buffer {inst} {
  set driver [mxe_driver [[$inst findITerm clk] getNet]]
  if {$driver eq ""} {
    error "sram clocks: [$inst getName] has no clock buffer"
  }
  return [$driver getInst]
}

# Give an SRAM's buffer the cell that keeps its clock furthest inside the window at both
# corners, returning the cell and its margin. With sizes, the buffer is legalized afterwards;
# flavours alone keep the footprint. est is placement or global_routing, or extracted to keep
# the parasitics that were read.
proc mxe_size_sram_buffer {inst choices est} {
  set buffer [mxe_sram_clock_buffer $inst]
  set size [lindex [split [[$buffer getMaster] getName] _] 0]
  set cells {}
  foreach item [expr {$choices eq "sizes" ? $::mxe_sram_buffer_sizes : [list $size]}] {
    foreach flavour $::mxe_sram_buffer_flavours {
      if {[[ord::get_db] findMaster $item$flavour] ne "NULL"} {
        lappend cells $item$flavour
      }
    }
  }
  set best ""
  foreach cell $cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    if {$est ne "extracted"} {
      estimate_parasitics -$est
    }
    set margin [mxe_sram_margin $inst]
    if {$best eq "" || $margin > [lindex $best 1]} {
      set best [list $cell $margin]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  if {$est ne "extracted"} {
    estimate_parasitics -$est
  }
  return $best
}

proc mxe_size_sram_buffers {choices est} {
  set results {}
  foreach inst [mxe_macros] {
    set start [[[mxe_sram_clock_buffer $inst] getMaster] getName]
    set best [mxe_size_sram_buffer $inst $choices $est]
    lappend results [$inst getName] $start {*}$best
    puts [format "sram clocks: %s buffer %s -> %s, %.1f ps inside the window" [$inst getName] $start {*}$best]
  }
  return $results
}
