# Router options for a metal-only change

# Route without timing, so that no repeater is added, and cure antennas with metal bridges
# alone, so that the change adds no diode. flow/metal.tcl checks the cell count afterwards.
set ::metal_route_args {-no_timing -bridge_antennas}
