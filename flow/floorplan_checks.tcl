# Floorplan checks
source [file join [file dirname [info script]] common.tcl]

# Grid connected from the M9 pins down to every macro and tap
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

mxe_write_def 2_floorplan.def
