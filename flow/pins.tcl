# Pin placement
source [file join [file dirname [info script]] common.tcl]
mxe_load_floorplan

# Place every port on its band
foreach pin $::mxe_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Check that no port was left out
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "flow: ports without a pin band: $unplaced"
}
puts "flow: placed [llength $::mxe_pins] pins"
