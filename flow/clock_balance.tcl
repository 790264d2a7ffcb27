# Clock leaves balanced by their drivers' flavours

# Late arrival of each clk flop's clock pin, and whether a clock gate lies on its way
proc mxe_flop_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![mxe_is_flop [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [mxe_clock_source $net] ne "clk"} continue
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [mxe_driver $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gated 1
        break
      }
      set input [$cell findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    dict set arrivals [$inst getName] [list [lindex [mxe_arrivals $clock] 1] $gated $clock]
  }
  return $arrivals
}

# Mean late arrival of the ungated flops, of the gated flops and of all, and the late skew
proc mxe_clock_means {arrivals} {
  set sums {0.0 0.0}
  set counts {0 0}
  set lates {}
  dict for {name entry} $arrivals {
    lassign $entry late gated
    lset sums $gated [expr {[lindex $sums $gated] + $late}]
    lset counts $gated [expr {[lindex $counts $gated] + 1}]
    lappend lates $late
  }
  return [list [expr {[lindex $sums 0] / max(1, [lindex $counts 0])}] \
    [expr {[lindex $sums 1] / max(1, [lindex $counts 1])}] \
    [expr {([lindex $sums 0] + [lindex $sums 1]) / max(1, [llength $lates])}] \
    [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
}

proc mxe_report_balance {title arrivals} {
  lassign [mxe_clock_means $arrivals] ungated gated mean skew
  puts [format "clock balance: %s; ungated %.1f ps, gated %.1f ps, all %.1f ps mean late arrival, late skew %.1f ps" \
    $title $ungated $gated $mean $skew]
  return $mean
}

# Next flavour of a buffer or inverter in one direction, or "" at the end of the range
proc mxe_next_flavour {master direction} {
  if {![regexp {^((?:BUF|INV)\w+?)(_ASAP7_75t_(?:SL|L|R))$} $master -> base flavour]} {
    return ""
  }
  set order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next [[ord::get_db] findMaster $base[lindex $order $index]]
  return [expr {$next eq "NULL" ? "" : $next}]
}

# Move the drivers of clk leaf nets whose flops arrive more than the threshold before or after
# the mean of all flops at SS one flavour slower or faster, each driver in one direction only. A driver at the end of its range passes the move to the buffer above
# it, once every leaf below that buffer asks for the same direction. Flavours share their
# layout, so the global routes stay as they are, and so do extracted wires. Clock gates keep
# their cells.
proc mxe_balance_leaves {threshold_ps passes est} {
  if {$est ne "extracted"} {
    estimate_parasitics -$est
  }
  set arrivals [mxe_flop_clock_arrivals]
  set target [mxe_report_balance "before" $arrivals]
  set moved {}
  set changed 0
  for {set pass 1} {$pass <= $passes} {incr pass} {

    # Direction each leaf asks for: 1 slower, -1 faster
    set nets {}
    dict for {name entry} $arrivals {
      lassign $entry late gated clock
      dict lappend nets [[$clock getNet] getName] $late
    }
    set wanted {}
    dict for {net_name lates} $nets {
      set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
      if {$mean < $target - $threshold_ps} {
        dict set wanted $net_name 1
      } elseif {$mean > $target + $threshold_ps} {
        dict set wanted $net_name -1
      }
    }
    set leaf_moves 0
    set parent_moves 0
    set parents {}
    dict for {net_name direction} $wanted {
      set driver [mxe_driver [[ord::get_db_block] findNet $net_name]]
      if {$driver eq ""} continue
      set cell [$driver getInst]
      set next [mxe_next_flavour [[$cell getMaster] getName] $direction]
      if {$next ne "" && (![dict exists $moved [$cell getName]] || [dict get $moved [$cell getName]] == $direction)} {
        $cell swapMaster $next
        dict set moved [$cell getName] $direction
        incr leaf_moves
        continue
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} continue
      set above [mxe_driver [$input getNet]]
      if {$above ne ""} {
        dict lappend parents [[$above getInst] getName] $direction
      }
    }

    # Buffers above leaves that can move no further, when all their clock loads agree
    dict for {name directions} $parents {
      set cell [[ord::get_db_block] findInst $name]
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
      set direction [lindex $directions 0]
      set agree 1
      foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          set agree 0
          break
        }
        set leaf [[$output getNet] getName]
        if {![dict exists $wanted $leaf] || [dict get $wanted $leaf] != $direction} {
          set agree 0
          break
        }
      }
      if {!$agree} continue
      set next [mxe_next_flavour [[$cell getMaster] getName] $direction]
      if {$next eq "" || ([dict exists $moved $name] && [dict get $moved $name] != $direction)} continue
      $cell swapMaster $next
      dict set moved $name $direction
      incr parent_moves
    }
    if {$est ne "extracted"} {
      estimate_parasitics -$est
    }
    set arrivals [mxe_flop_clock_arrivals]
    mxe_report_balance "pass $pass, $leaf_moves leaf drivers and $parent_moves buffers above them moved" $arrivals
    incr changed [expr {$leaf_moves + $parent_moves}]
    if {!$leaf_moves && !$parent_moves} break
  }
  return $changed
}
