# Setup repair on the placed netlist, ahead of legalization. It takes about
# half a minute here, and leaves only the paths that sizing and Vt swaps
# cannot mend, which are the ones to take back to the RTL.

# scan_en is free in the flow for the hold repair after the tree. Setup is
# repaired as in functional mode, where it is held low.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
