Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and the specification's
28 ps setup uncertainty. Hold, routing overflow and DRC need the clock tree
and the router, which no run has reached yet, so those columns are empty.
Cells count standard cells without taps, and area is their area. Trials 1
and 2 ran on the working-tree RTL of their hour, trial 3 on a commit.

========================= ================ ======== ========== ==== ======== ===== ============== ==================
run                       stage reached    WNS (ps) TNS (ps)   hold overflow DRC   cells          cell area (um2)
========================= ================ ======== ========== ==== ======== ===== ============== ==================
trial 1 (64 tags)         detailed place   -87.7    -2,911     --   --       --    77,635         10,222.5
trial 2 (32 tags)         detailed place   -6.6     -6.9       --   --       --    79,186         10,160.7
trial 3, 4a32128          detailed place   -41.2    -41.2      --   --       --    79,965         10,218.2
========================= ================ ======== ========== ==== ======== ===== ============== ==================

The records:

- trial_placement.rst: the first placements of the full design on the
  planned floorplan, the paths they showed and the RTL and flow changes
  that followed, and the cell count against the plan.
