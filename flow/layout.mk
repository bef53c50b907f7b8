# ulm floorplan and placement settings, included by config.mk

# outline
export ULM_UTILIZATION = 0.48
export ULM_ASPECT = 2.0
export ULM_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(ULM_ROOT)/flow/outline.tcl

# bank row
export ULM_ROW_TOP = 0.81
export ULM_CHANNEL = 5.0
export ULM_PAIR_GAP = 1.0
export ULM_HALO = 1.08
export MACRO_PLACEMENT_TCL = $(ULM_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(ULM_ROOT)/flow/tapcell.tcl

# pins
export FOOTPRINT_TCL = $(ULM_ROOT)/flow/pins.tcl

# scan flops
export POST_FLOORPLAN_TCL = $(ULM_ROOT)/flow/scan_swap.tcl

# power grid
export PDN_TCL = $(ULM_ROOT)/flow/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(ULM_ROOT)/flow/place_timing.tcl
export PRE_RESIZE_TCL = $(ULM_ROOT)/flow/clock_gates.tcl
export ULM_GATE_FANOUT = 24
export POST_RESIZE_TCL = $(ULM_ROOT)/flow/place_repair.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ULM_ROOT)/flow/scan_stitch.tcl
