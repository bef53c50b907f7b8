# ulm parasitics and shared lookups, sourced by every OpenROAD step

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) would build a deeper tree
# than needed. M4's values came nearest the extracted delays of the second
# pass's routed tree (3.0 ps below on average, against 8.9 ps for M5).
set_wire_rc -clock -layer M4

# The platform gives M8 and M9 no resistance, and power-grid analysis stops on
# that (PSM-0021). The values are the extraction rules' for the mesh layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] banks.tcl]
