# Checks after detailed routing
source [file join [file dirname [info script]] common.tcl]

# Count the violations left by the router
set drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $drc]} {
  error "flow: the router wrote no violation report $drc"
}
set file [open $drc]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "flow: detailed route, $violations violations left, see $drc"

# Sign-off allows no marker, so stop before fill and GDS
if {$violations} {
  error "flow: $violations routing violations left"
}

mxe_write_def 5_2_route.def
