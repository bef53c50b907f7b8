# Bad input for the floorplan check: bank 3 turned to face west

source $::env(ULM_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
read_db $::env(ULM_CHECK_ODB)
source $::env(ULM_ROOT)/flow/banks.tcl

set bank [dict get [ulm_banks $::env(RESULTS_DIR)/1_banks.txt] 3]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
write_db $::env(ULM_BAD_ODB)
