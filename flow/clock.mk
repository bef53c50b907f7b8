# ulm clock tree settings, included by config.mk

export ULM_FLOW_SDC = $(ULM_ROOT)/constraints/ulm_func.sdc
export PRE_CTS_TCL = $(ULM_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(ULM_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export ULM_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export ULM_SKEW_TARGET = 70
export ULM_BANK_TOLERANCE = 10
export ULM_SKEW_TRIM_CELL = BUFx4f_ASAP7_75t_SL
export ULM_SKEW_TRIM_DELAY = 20
export HOLD_SLACK_MARGIN = 10

# Setup repair after the tree and at global route stops once the worst path
# is mended and 30% of the violating endpoints have been worked.
export TNS_END_PERCENT = 30
