# Spare cells and the revision register's tie cells
source [file join [file dirname [info script]] common.tcl]
mxe_load_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set plan_path [file join [file dirname [info script]] spares.csv]
set handle [open $plan_path]
set groups {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "group,*" $line]} continue
  lassign [split $line ,] group x y kind master count
  if {![dict exists $groups $group]} {
    dict set groups $group centre [list $x $y]
    dict set groups $group cells {}
  }
  for {set index 0} {$index < $count} {incr index} {
    dict with groups $group {
      lappend cells [list $kind $master $index]
    }
  }
}
close $handle
puts "spares: [dict size $groups] groups in $plan_path"

# Rows, and the sites taken by cells that stay where they are
set ::mxe_spare_rows [$block getRows]
array unset ::mxe_spare_taken
proc mxe_take {row_y x1 x2} {
  lappend ::mxe_spare_taken($row_y) [list $x1 $x2]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  foreach row $::mxe_spare_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      mxe_take [$row_box yMin] [$box xMin] [$box xMax]
    }
  }
}
lassign $::mxe_keepout kx1 ky1 kx2 ky2
set ::mxe_spare_keepout [list [mxe_dbu $kx1] [mxe_dbu $ky1] [mxe_dbu $kx2] [mxe_dbu $ky2]]

# Free site for a cell of this width in a row, nearest to x, within reach; "" if none
proc mxe_free_site {row width x reach} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set y [$box yMin]
  lassign $::mxe_spare_keepout kx1 ky1 kx2 ky2
  set base [$box xMin]
  set start [expr {$base + round(double($x - $base) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      if {$left < $kx2 && $right > $kx1 && $y < $ky2 && [$box yMax] > $ky1} continue
      set free 1
      if {[info exists ::mxe_spare_taken($y)]} {
        foreach span $::mxe_spare_taken($y) {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        return $left
      }
    }
  }
  return ""
}

# Place instances side by side at the free sites nearest to a centre, row by row outwards
proc mxe_place_near {insts cx cy} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set order [lsort -real -index 0 [lmap row $::mxe_spare_rows {
    list [expr {abs(double([[$row getBBox] yMin]) - $cy)}] $row
  }]]
  foreach entry $order {
    lassign $entry distance row
    set reach [expr {[mxe_dbu 12.0] - $distance}]
    if {$reach < 0} break
    set left [mxe_free_site $row $width $cx $reach]
    if {$left eq ""} continue
    set y [[$row getBBox] yMin]
    mxe_take $y $left [expr {$left + $width}]
    foreach inst $insts {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
    return
  }
  error "spares: no free sites within 12 um of ($cx, $cy) for [lmap inst $insts {$inst getName}]"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net(flop) [[$block findBTerm clk] getNet]
set clock_net(ring_flop) [[$block findBTerm ring_clk] getNet]
foreach net [list $scan_enable $clock_net(flop) $clock_net(ring_flop)] {
  if {$net eq "NULL"} {
    error "spares: scan_en, clk or ring_clk has no net"
  }
}
set holder_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Build and place each group: a tie-low cell holds every input, outputs stay open
set created 0
dict for {group data} $groups {
  lassign [dict get $data centre] x y
  set cx [mxe_dbu $x]
  set cy [mxe_dbu $y]
  set holder [odb::dbInst_create $block $holder_master "spare_${group}_hold"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$holder findITerm L] connect $low
  mxe_place_near [list $holder] $cx $cy
  $holder setDoNotTouch 1

  # Widest cells first, so that the small ones fill the gaps
  set cells [lsort -integer -decreasing -index 3 [lmap cell [dict get $data cells] {
    lassign $cell kind master index
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      error "spares: $master is not in the libraries"
    }
    list $kind $found $index [$found getWidth]
  }]]
  foreach cell $cells {
    lassign $cell kind master index
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net($kind) }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect $low }
      }
    }
    mxe_place_near [list $inst] $cx $cy

    # Flops stay free for the tree builder and the chains
    if {![mxe_is_flop [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr created
  }
  $low setDoNotTouch 1
}
global_connect
puts "spares: placed $created spare cells and [dict size $groups] tie-low holders"

# Revision tie cells in pairs, side by side beside the ring group
lassign [dict get $groups ring centre] x y
set cx [mxe_dbu $x]
set cy [mxe_dbu [expr {$y + 3.0}]]
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach half {u_high u_low} {
    set name "u_ring.u_revision.g_bit\[$bit\].$half"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spares: no revision tie cell $name"
    }
    $inst setDoNotTouch 1
    lappend pair $inst
  }
  mxe_place_near $pair $cx $cy
}
puts "spares: placed the revision register's 16 tie cells beside the ring group"
