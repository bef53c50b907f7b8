# Threshold-voltage ECO (flow/flow.mk, stage vt; flow/vt_swap.tcl)
#
# Cells on setup paths at the slow corner that are below the margin take
# their SLVT flavor, as long as their pins keep the hold guard of hold
# slack at the slow corner, where hold slack is larger than at the fast
# one; the stage's check at the fast corner then fails on any hold miss.
# The stage times the ECO rounds' routed database with parasitics
# extracted from its route and changes no wire.
export ULM_VT_SETUP_MARGIN = 15
export ULM_VT_HOLD_GUARD = 30
export ULM_VT_ROUNDS = 10
export ULM_VT_PATHS = 200
