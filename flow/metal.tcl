# Metal-only change on the tape-out database

set out $::env(MXE_METAL_OUT)
file mkdir $out

foreach lef $::env(MXE_METAL_LEFS) {
  read_lef $lef
}
read_def $::env(MXE_METAL_BASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Note every cell as it stands, to prove at the end that none was added, moved or resized
proc metal_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set base_cells [metal_cells]

# Nets whose pins change, and the spares that the change uses
set changed_nets {}
set used_spares {}

proc metal_fail {message} {
  error "metal: $message"
}

# The database keeps the escapes of names with brackets
proc metal_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    metal_fail "no instance $name in the base"
  }
  return $inst
}

proc metal_iterm {name pin} {
  set iterm [[metal_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    metal_fail "$name has no pin $pin"
  }
  return $iterm
}

proc metal_net {name pin} {
  set net [[metal_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    metal_fail "$name/$pin is not connected"
  }
  return $net
}

proc metal_changed {net} {
  dict set ::changed_nets [$net getName] 1
}

# Driver of a net and the source of one of the driver's inputs, as a check of what the net carries
proc metal_expect {net driver pin source master} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [[$iterm getInst] getName]
    }
  }
  if {$found ne [list $driver]} {
    metal_fail "[$net getName] is driven by '$found', not $driver"
  }
  set input [metal_net $driver $pin]
  set drivers {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[string map {\\ {}} [lindex $drivers 0]] ne $source || ![string match $master* [lindex $drivers 1]]} {
    metal_fail "$driver/$pin comes from '$drivers', not $source ($master)"
  }
}

# A spare of the named kind whose inputs are all still held at its group's tie-low cell
proc metal_spare {name kind} {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9_]+)_[0-9]+$} $name -> group found]} {
    metal_fail "$name is not a spare"
  }
  if {$found ne $kind} {
    metal_fail "$name is a $found, not a $kind"
  }
  set inst [metal_inst $name]
  set holder "spare_${group}_low"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SI SE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $holder} {
      metal_fail "$name/$pin is not held at $holder, so the spare is in use"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "QN" && [$iterm getNet] ne "NULL"} {
      metal_fail "$name drives [[$iterm getNet] getName], so the spare is in use"
    }
  }
  dict set ::used_spares $name [list $group $kind]
  puts "metal: spare $name ($kind, group $group) at [$inst getLocation]"
}

# Join an input of a used spare to a net, off its tie-low holder
proc metal_join {name pin net} {
  if {![dict exists $::used_spares $name]} {
    metal_fail "$name is not a used spare"
  }
  set iterm [metal_iterm $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    metal_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  metal_changed $net
  puts "metal: $name/$pin -> [$net getName]"
}

# Give the output of a used spare a new net
proc metal_drive {name pin net_name} {
  if {![dict exists $::used_spares $name]} {
    metal_fail "$name is not a used spare"
  }
  if {[$::block findNet $net_name] ne "NULL"} {
    metal_fail "net $net_name already exists"
  }
  set net [odb::dbNet_create $::block $net_name]
  [metal_iterm $name $pin] connect $net
  metal_changed $net
  return $net
}

# Move an input of a cell of the base to another net
proc metal_move {name pin net} {
  set iterm [metal_iterm $name $pin]
  if {![$iterm isInputSignal]} {
    metal_fail "$name/$pin is not an input"
  }
  set old [$iterm getNet]
  metal_changed $old
  $iterm disconnect
  $iterm connect $net
  metal_changed $net
  puts "metal: $name/$pin moves from [$old getName] to [$net getName]"
}

# Set a REVISION bit by moving its load from one tie cell of the pair to the other
proc metal_revision {bit value} {
  set high [metal_iterm "u_ring.u_revision.g_bit\[$bit\].u_high" H]
  set low [metal_iterm "u_ring.u_revision.g_bit\[$bit\].u_low" L]
  set from [expr {$value ? $low : $high}]
  set to [expr {$value ? $high : $low}]
  set loads {}
  foreach iterm [[$from getNet] getITerms] {
    if {$iterm ne $from} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    metal_fail "REVISION bit $bit has [llength $loads] loads, not one"
  }
  set load [lindex $loads 0]
  set to_net [$to getNet]
  if {$to_net eq "NULL"} {
    metal_fail "REVISION bit $bit: the other tie cell has no net"
  }
  metal_move [[$load getInst] getName] [[$load getMTerm] getName] $to_net
}

source $::env(MXE_METAL_CHANGE)

# Check the change against its committed list of spares
set listed {}
set file [open $::env(MXE_METAL_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match spare,* $line]} continue
  lassign [split $line ,] name group kind
  dict set listed $name [list $group $kind]
}
close $file
foreach name [lsort [dict keys $used_spares]] {
  if {![dict exists $listed $name] || [dict get $listed $name] ne [dict get $used_spares $name]} {
    metal_fail "$name is used but is not listed as such in $::env(MXE_METAL_LIST)"
  }
}
foreach name [dict keys $listed] {
  if {![dict exists $used_spares $name]} {
    metal_fail "$name is listed in $::env(MXE_METAL_LIST) but not used"
  }
}

# Every input of a used spare is joined, and every output drives a load
foreach name [dict keys $used_spares] {
  foreach iterm [[metal_inst $name] getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low [$net getName]]} {
      metal_fail "$name/$pin is still held"
    }
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
      metal_fail "$name/$pin drives nothing"
    }
  }
}
puts "metal: [dict size $used_spares] spares used, [dict size $changed_nets] nets changed"

# Write the connections of every changed net, for the splice and the record
set file [open [file join $out changed_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $file $name
}
close $file

# Hold every other net as special wiring, so that the router treats it as fixed metal
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: held $held nets as fixed wiring, $shapes shapes"

# Route the changed nets alone, on the layers of the first close
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set metal_route_args {}
if {[info exists ::env(LAYOUT_TOOL_HOOKS)]} {
  foreach hook $::env(LAYOUT_TOOL_HOOKS) {
    source $hook
  }
}
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc [file join $out metal_drc.rpt] -verbose 1 {*}$::metal_route_args

# Nothing but wires may have changed
set cells [metal_cells]
if {[dict size $cells] != [dict size $base_cells]} {
  metal_fail "the router changed the cell count from [dict size $base_cells] to [dict size $cells]"
}
dict for {name cell} $base_cells {
  if {![dict exists $cells $name] || [dict get $cells $name] ne $cell} {
    metal_fail "$name was added, moved or resized"
  }
}
write_def [file join $out routed_changes.def]
puts "metal: wrote [file join $out routed_changes.def]"
