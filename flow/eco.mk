# Second ECO round (flow/flow.mk, stage eco2), included by flow/flow.mk.
# The first round's settings are in flow/route.mk.
#
# The second round reads the first round's result with parasitics extracted
# from its route. In the eighth pass the first round left 8 setup, 9 hold
# and 8 slew misses at sign-off, the worst hold -18.9 ps at a bank's write
# data pin, on a path that the first round's own view of the route before
# it had above its 15 ps margin: the second round mends what the first
# round's route left.
export ULM_ECO2_SETUP_MARGIN = 10
export ULM_ECO2_HOLD_MARGIN = 10
