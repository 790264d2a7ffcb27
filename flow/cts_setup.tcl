# Clock tree setup
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] spare_clocks.tcl]

# Price clock wires on M5, where the trunks run, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Chain each SRAM clock pin behind a buffer and a delay cell, so that the tree builder balances
# the chain with the flops and the SRAMs take no load off the finished tree later
mxe_chain_sram_clocks

# Leave the spare flops out of the tree, which hangs them on its leaves once it stands
if {![info exists ::env(MXE_SPARES_AFTER_TREE)] || $::env(MXE_SPARES_AFTER_TREE)} {
  mxe_unhook_spare_flops
}
