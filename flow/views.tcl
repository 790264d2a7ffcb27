# Hand-off views
set out $::env(MXE_VIEW_OUT)
set step $::env(MXE_VIEW_STEP)
read_db $::env(MXE_VIEW_DB)

# Write the abstract
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/mxe_full.lef
  puts "views: wrote $out/mxe_full.lef"
  exit
}

# Read the cells of one corner and the SRAM models
foreach lib $::env(MXE_VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MXE_VIEW_SDC)
set_propagated_clock [all_clocks]

# Write one mode's constraints as the timer holds them
if {$step eq "sdc"} {
  set sdc $out/[file tail $::env(MXE_VIEW_SDC)]
  write_sdc $sdc
  puts "views: wrote $sdc"
  exit
}

# Time the routed block with its extracted wires
read_spef $::env(MXE_VIEW_SPEF)
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the corner's timing model
# Each corner has a session of its own, because with several corners loaded every view
# takes the slow corner's clock to output and hides hold misses in the parent.
set corner $::env(MXE_VIEW_CORNER)
write_timing_model -library_name mxe_$corner -cell_name mxe $out/mxe_$corner.lib
puts "views: wrote $out/mxe_$corner.lib"
