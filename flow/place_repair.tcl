# Setup repair on the placed netlist, ahead of legalization. It takes about
# half a minute here, and leaves only the paths that sizing and Vt swaps
# cannot mend, which are the ones to take back to the RTL.

repair_timing_helper -setup
