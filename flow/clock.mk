# ulm clock tree settings, included by config.mk

export ULM_FLOW_SDC = $(ULM_ROOT)/constraints/ulm_func.sdc
export PRE_CTS_TCL = $(ULM_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(ULM_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# tree builder
# Sink clustering is left off. Its clusters hung on the H-tree's last level
# by count, up to 97 um from their branch, and the H-tree alone reaches
# every flop and gate copy within its own small region. The builder's own
# latency balance is off too, and cts_repair.tcl pads the trees' tops.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -repair_clock_nets -no_insertion_delay -buf_list $(CTS_BUF_LIST)

# own cells of the tree
export ULM_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export ULM_REGION_CELL = BUFx24_ASAP7_75t_SL
export ULM_BANK_BUFFER_CELL = BUFx12f_ASAP7_75t_SL

# regions around the bank row, and the balance of their trees
export ULM_REGION_MIN_SINKS = 32
export ULM_TREE_PAD_CELL = BUFx2_ASAP7_75t_SL
export ULM_TREE_MAX_PADS = 16

# leaf nets
export ULM_LEAF_REACH = 20
export ULM_LEAF_MATCH = 10

export HOLD_SLACK_MARGIN = 10

# Routing took back 130 ps of the tree step's setup estimate in the seventh
# pass, so setup repair after the tree aims 60 ps above the clock. Placement
# repair keeps no margin.
export ULM_CTS_SETUP_MARGIN = 60

# Setup repair after the tree and at global route stops once the worst path
# is mended and 30% of the violating endpoints have been worked.
export TNS_END_PERCENT = 30
