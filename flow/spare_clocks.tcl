# Spare flops hung on the finished clock trees

# Take the spare flops off their clock nets before the tree is built. Spread over the whole
# core, they would widen the tree's top levels and delay every flop.
proc mxe_unhook_spare_flops {} {
  set ::mxe_spare_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![mxe_is_flop [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "spares: [$inst getName] has no clock"
    }
    lappend ::mxe_spare_clocks [$inst getName] [$net getName]
    $pin disconnect
  }
  puts "spares: took [expr {[llength $::mxe_spare_clocks] / 2}] spare flops off their clocks for the tree builder"
}

# True when a clock net reaches its port through buffers and inverters alone
proc mxe_ungated_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [mxe_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Nearest pin of any net in a list to a point, as {net distance}
proc mxe_nearest_net {nets place} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set distance [mxe_distance_um $place [mxe_pin_center $iterm]]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  return $best
}

# Hang each spare flop on the ungated leaf of its clock with the nearest pin. A leaf is a net
# that drives flops from a buffer of the tree, with no clock gate above it.
proc mxe_hook_spare_flops {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [mxe_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [mxe_is_flop [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops && [mxe_ungated_net $net]} {
      dict lappend leaves [mxe_clock_source $net] $net
    }
  }
  set longest 0.0
  foreach {name root} $::mxe_spare_clocks {
    set pin [[$block findInst $name] findITerm CLK]
    set clock [mxe_clock_source [$block findNet $root]]
    if {![dict exists $leaves $clock]} {
      error "spares: $clock has no ungated leaf for $name"
    }
    lassign [mxe_nearest_net [dict get $leaves $clock] [mxe_pin_center $pin]] net distance
    $pin connect $net
    set longest [expr {max($longest, $distance)}]
  }
  puts [format "spares: hung %d spare flops on the ungated leaves of their clocks, at most %.1f um from a leaf's pin" \
    [expr {[llength $::mxe_spare_clocks] / 2}] $longest]
}
