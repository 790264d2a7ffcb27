# Die and core outline
source [file join [file dirname [info script]] common.tcl]
mxe_load_floorplan

# The floorplan step reads these right after this hook
set ::env(DIE_AREA) $::mxe_die
set ::env(CORE_AREA) $::mxe_core
puts "flow: die $::mxe_die, core $::mxe_core"

# Keep the revision register's tie cells, whose unconnected halves would otherwise go as dead logic
set revision [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] u_ring.u_revision.*]
if {[llength $revision] != 16} {
  error "flow: [llength $revision] revision tie cells in the netlist, 16 expected"
}
foreach name $revision {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
puts "flow: kept the revision register's [llength $revision] tie cells"
