# Clock tree setup
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

# Price clock wires on M5, where the trunks run, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock until the register tree stands, to keep them off a macro tree
mxe_disconnect_sram_clocks
