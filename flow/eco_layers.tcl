# Late kit layer values
if {![info exists ::env(MXE_KIT_LATE)]} {
  error "flow: set MXE_KIT_LATE to the late kit's folder"
}
source $::env(MXE_KIT_LATE)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Tool settings kept apart from the flow
if {[info exists ::env(LAYOUT_TOOL_HOOKS)]} {
  foreach hook $::env(LAYOUT_TOOL_HOOKS) {
    source $hook
  }
}
