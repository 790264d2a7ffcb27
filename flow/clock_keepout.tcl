# Clock nets split at the keep-out

# Sink pins of a clock net that may move: flop and clock gate clock pins, and the SRAM clock
# chains' inputs, except cells held untouched
proc mxe_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "CLK" && ([mxe_is_flop $master] || [string match ICG* $master]))
        || [string match sram_clock_* [$inst getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Side of the keep-out that a point lies on: the one it stands furthest out from
proc mxe_keepout_side {point} {
  lassign $::mxe_keepout_dbu kx1 ky1 kx2 ky2
  lassign $point x y
  set offsets [list [expr {$kx1 - $x}] [expr {$x - $kx2}] [expr {$ky1 - $y}] [expr {$y - $ky2}]]
  set best 0
  for {set side 1} {$side < 4} {incr side} {
    if {[lindex $offsets $side] > [lindex $offsets $best]} {
      set best $side
    }
  }
  return [lindex {west east south north} $best]
}

# Give the sinks on each side of the keep-out other than their driver's a copy of the driver
# of their own, driven from the same net and placed among them. A net whose pins all lie on
# one side keeps its wires off the keep-out. The copy has the driver's cell and input, so the
# sinks keep their place in the tree and their insertion delay to within a few ps.
proc mxe_split_keepout_nets {} {
  set block [ord::get_db_block]
  lassign $::mxe_keepout kx1 ky1 kx2 ky2
  set margin 1.0
  set ::mxe_keepout_dbu [list [mxe_dbu [expr {$kx1 - $margin}]] [mxe_dbu [expr {$ky1 - $margin}]] \
    [mxe_dbu [expr {$kx2 + $margin}]] [mxe_dbu [expr {$ky2 + $margin}]]]
  lassign $::mxe_keepout_dbu bx1 by1 bx2 by2
  set split 0
  set copies 0
  set moved 0
  foreach net [$block getNets] {
    set sinks [mxe_clock_sinks $net]
    if {![llength $sinks]} continue
    set driver [mxe_driver $net]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} continue

    # Only nets near the keep-out
    set points [list [mxe_pin_center $driver]]
    foreach iterm $sinks {
      lappend points [mxe_pin_center $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    if {[tcl::mathfunc::min {*}$xs] > $bx2 || [tcl::mathfunc::max {*}$xs] < $bx1 ||
        [tcl::mathfunc::min {*}$ys] > $by2 || [tcl::mathfunc::max {*}$ys] < $by1} continue

    # Sinks by side
    set home [mxe_keepout_side [mxe_pin_center $driver]]
    set sides {}
    foreach iterm $sinks {
      set side [mxe_keepout_side [mxe_pin_center $iterm]]
      if {$side ne $home} {
        dict lappend sides $side $iterm
      }
    }
    if {![dict size $sides]} continue
    incr split

    # Copy the driver among each other side's sinks
    set input [[$driver_inst findITerm A] getNet]
    dict for {side far} $sides {
      set copy [odb::dbInst_create $block [$driver_inst getMaster] "clkbuf_keepout_$copies"]
      set copy_net [odb::dbNet_create $block "clknet_keepout_$copies"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        lassign [mxe_pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $copy setPlacementStatus PLACED
      incr copies
      incr moved [llength $far]
    }
  }
  global_connect
  puts "clock: split $split clock nets at the keep-out into $copies copies of their drivers, $moved sinks moved"
  return $split
}
