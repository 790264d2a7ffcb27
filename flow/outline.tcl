# Die and core outline
source [file join [file dirname [info script]] common.tcl]
mxe_load_floorplan

# The floorplan step reads these right after this hook
set ::env(DIE_AREA) $::mxe_die
set ::env(CORE_AREA) $::mxe_core
puts "flow: die $::mxe_die, core $::mxe_core"
