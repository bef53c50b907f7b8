# ulm floorplan and placement settings, included by config.mk

# outline, frozen at RTL freeze from the scan netlist at 48% starting
# utilization (2:1, core inset by 1.08 um, whole rows)
export DIE_AREA = 0 0 253.260 126.630
export CORE_AREA = 1.080 1.080 252.180 125.550
export PRE_FLOORPLAN_TCL = $(ULM_ROOT)/flow/outline.tcl

# Synthesis buffers are placed blind, so they are taken out at the
# floorplan and placement buffers what it needs. With the row at 81%, setup
# at 3_place went from -18.8 ps to +0.1 ps, with 500 fewer cells.
export REMOVE_ABC_BUFFERS = 1

# bank row
# The row top at 87.5% of the core leaves the north band 16.4 um, which its
# 600 crossing nets need, and gives the south band the rest (see the wiring
# budget in the specification).
export ULM_ROW_TOP = 0.875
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
# Extracted over estimated signal wire capacitance (flow/setup.tcl)
export ULM_SIGNAL_CAP_SCALE = 1.35
# Port buffers: buffer_ports gives every port a BUFx2, and no later repair
# resized one on the LSU address inputs. In the seventh pass 3,558 of the
# 3,564 port buffers were still BUFx2 at sign-off, and the worst setup path
# ran through one (input622: 50.3 fF, 333 ps slew, -77.0 ps at SS).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_L
# Slew and capacitance repair keeps 15% below Liberty's limits, for the
# wires that the estimate still misses; 163 pins were over the slew limit
# at sign-off in the seventh pass, on 38 nets.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
# Chains are stitched by location after global placement. The placement
# without pins that runs first is skipped, since the pins are placed in the
# floorplan, so a hook after it would find every flop unplaced.
export POST_GLOBAL_PLACE_TCL = $(ULM_ROOT)/flow/scan_stitch.tcl
