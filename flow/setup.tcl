# ulm parasitics and shared lookups, sourced by every OpenROAD step

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) would build a deeper tree
# than needed. M4's values came nearest the extracted delays of the second
# pass's routed tree (3.0 ps below on average, against 8.9 ps for M5).
set_wire_rc -clock -layer M4

# Signal wires: the platform's estimate (0.173 fF/um, setRC.tcl) fell short
# of the extracted capacitance on the seventh pass's final database, the
# more the longer the net: 1.06 times the estimate on nets under 5 um wide,
# 1.32 from 20 to 50 um, 1.35 from 50 to 100 um and 1.45 over 100 um, 1.23
# on all 3,871 nets sampled (flow/rc_correlation.tcl). The resistance sum
# of long nets came out at 0.75 to 1.03 times the estimate, so it stays.
# Placement and the tree step repaired against the short estimate, and the
# route took about 130 ps from their figure. The capacitance is scaled by
# ULM_SIGNAL_CAP_SCALE; the resistance is the platform's.
set_wire_rc -signal -resistance 3.23151E-02 \
  -capacitance [expr {1.73323E-01 * $::env(ULM_SIGNAL_CAP_SCALE)}]

# The platform gives M8 and M9 no resistance, and power-grid analysis stops on
# that (PSM-0021). The values are the extraction rules' for the mesh layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] banks.tcl]
