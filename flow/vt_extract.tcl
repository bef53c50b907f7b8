# Parasitics of a routed database for the threshold-voltage ECO (flow/flow.mk,
# stage vt), written to ULM_VT_SPEF
#
# The extraction runs in a session of its own that writes no database. It
# re-encodes the wires that it walks, and a database written after it in
# the same session lost the detailed router's patches (the end-of-line
# rectangles on M2): the merged GDS then broke V1.M2.EN.2 and M2.S.6 at
# sign-off, and six short M2 segments were missing from it.

source $::env(ULM_VARS)
foreach name {ULM_VT_INPUT ULM_VT_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "vt extract: $name is not set"
  }
}
# Liberty gives the units for the layers' resistance that setup.tcl sets,
# as in the swap session.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ULM_VT_INPUT)
source $::env(ULM_ROOT)/flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ULM_VT_SPEF)
puts "vt extract: [file tail $::env(ULM_VT_INPUT)] to [file tail $::env(ULM_VT_SPEF)]"
