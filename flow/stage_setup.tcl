# Settings for every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Tool settings kept apart from the flow
if {[info exists ::env(LAYOUT_TOOL_HOOKS)]} {
  foreach hook $::env(LAYOUT_TOOL_HOOKS) {
    source $hook
  }
}
