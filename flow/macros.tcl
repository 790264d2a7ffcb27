# Macro placement
source [file join [file dirname [info script]] common.tcl]
mxe_load_floorplan

# Put each macro in the slot that its window and bank, or buffer, gives
set used {}
foreach inst [mxe_macros] {
  set slot [mxe_macro_slot $inst]
  if {$slot eq "" || ![info exists ::mxe_slot($slot)]} {
    error "macros: no slot for [$inst getName] ([[$inst getMaster] getName])"
  }
  if {$slot in $used} {
    error "macros: two macros claim slot $slot"
  }
  lappend used $slot

  lassign $::mxe_slot($slot) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set expected [llength [array names ::mxe_slot]]
if {[llength $used] != $expected} {
  error "macros: placed [llength $used] of $expected macros"
}
puts "macros: placed $expected macros"
