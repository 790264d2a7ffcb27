# Database of the spliced metal revision

foreach lef $::env(MXE_METAL_LEFS) {
  read_lef $lef
}
read_def $::env(MXE_METAL_DEF)

# Check the wires of the changed nets by metal alone
set block [ord::get_db_block]
write_db $::env(MXE_METAL_ODB)
puts "metal: wrote $::env(MXE_METAL_ODB), [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
