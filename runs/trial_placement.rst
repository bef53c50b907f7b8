Trial placement
===============

These runs took the full-size RTL through synthesis, the planned floorplan
and placement (``make place`` and ``make flow-report``), to find the long
paths and the cell count before the clock tree. The RTL was the working
tree of the time, not a commit, for the first two. The third run is the
one CI repeats on the committed RTL (see the run table).

Trial 1: 64 tag entries, no repair before legalization
-------------------------------------------------------

The first placement missed the period by 88 ps at the slow corner::

    Setup at the slow corner: WNS -87.7 ps, TNS -2911.2 ps over 306 failing endpoints
         -87.7      16  oc_wr_reg[4]                      u_oc_port.oc_rd0_ready$_SDFF_PN0_/D
         -48.2      20  u_lsu_seq.head_addr[364]$_DFF_P_/QN  u_lsu_seq.att_halves[29]$_DFF_P_/D
         -27.7      20  u_fill.write_line$_SDFFE_PN0P_/QN    u_req_xbar.g_bank[5].write_data_q[20]$_DFF_P_/D
    Cells after synthesis: 75801 (9940.0 um2)
    Predicted by a trial tree and hold repair: 1499 tree buffers, 4180 hold buffers, 83314 cells in all

Three RTL structures caused most of it. The registered collector ready was
computed from this cycle's port inputs through 16 levels, after a 375 ps
input budget. The LSU sequencer compared all lane pairs in one cycle after
reading the held request. The copy select drove the write data, rows and
masks of all 16 banks from a single register (about 930 loads). We let the
collector inputs reach the ready register only through the accept and a
shallow stall check (proved equal to the earlier module by a Yosys
equivalence run), computed the lane compares as the request is captured
(240 more flops), and gave each bank its own copy of the copy-write select.
The fill path did not show again after these changes, so it was left as it
was.

Trial 2: 32 tag entries, setup repair before legalization
---------------------------------------------------------

With those RTL changes and ``TAG_ENTRIES`` at 32, a run without repair
still read -92 to -148 ps depending on the RTL of the hour, and the worst
paths then started at ``rst_n``, whose 470 ps budget leaves under 470 ps to
reach every control flop across a 250 um die. We added setup repair in the
placement stage (``flow/place_repair.tcl``), after which::

    Setup at the slow corner: WNS -6.6 ps, TNS -6.9 ps over 2 failing endpoints
          -6.6      21  u_lsu_seq.lookup_line[15]$_SDFFE_PN0P_/QN  u_lsu_seq.line_lanes[14]$_SDFFE_PP0P_/D
          -0.3      20  u_alloc.move_count[6]$_SDFFE_PN0P_/QN      u_req_xbar.g_bank[6].write_data_q[8]$_DFF_P_/D
           1.9       9  rst_n                                      u_tags.drop[18]$_SDFF_PN0_/D
    Cells after synthesis: 72499 (9416.5 um2)
    Cells after placement: 79186 (10160.7 um2), LVT 27625, RVT 41093, SLVT 10468 (13.2%), plus 2784 taps and 16 macros
    Core 248.400 x 123.120 um, utilization 48.2% (cells, taps and macros over the core)
    Predicted by a trial tree and hold repair: 1425 tree buffers, 5198 hold buffers, 85809 cells in all

This met the stage's target of WNS within 5% of the period (-47 ps) on an
RTL of the hour. A later placement then showed the compaction's moved count
reaching the bank grants at -206 ps, so a forced copy read now holds back
writes to the whole moving segment, not just its source row, which takes
the moved count off the grant path.

Trial 3: the committed RTL
--------------------------

The same flow on commit 4a32128 (the RTL of the bench results), as CI
builds it, with ``make place flow-report``::

    Setup at the slow corner: WNS -41.2 ps, TNS -41.2 ps over 1 failing endpoints
         -41.2      11  rst_n                                      u_alloc.taken_waits$_SDFF_PN1_/D
           0.4      22  u_lsu_seq.att_banks[11]$_SDFFE_PN0P_/QN    u_req_xbar.g_bank[15].write_data_q[23]$_DFF_P_/D
           1.8      21  u_lsu_seq.lookup_line[16]$_SDFFE_PN0P_/QN  u_lsu_seq.lookup_line[1]$_SDFFE_PN0P_/D
    Cells after synthesis: 73736 (9513.8 um2)
    Cells after placement: 79965 (10218.2 um2), LVT 26940, RVT 44040, SLVT 8985 (11.2%), plus 2790 taps and 16 macros
    Core 248.940 x 123.390 um, utilization 48.2% (cells, taps and macros over the core)
    Predicted by a trial tree and hold repair: 1482 tree buffers, 5715 hold buffers, 87162 cells in all

This is within the stage's target. The one failing path starts at
``rst_n``: its 470 ps budget leaves 420 ps to fan the reset out over a die
of 250 um and through the logic that synthesis folded it into. The reset
paths are the first candidates for a register at the west edge. The trial
hold repair also stopped with RSZ-0066 (not every hold violation repaired),
which is a figure of the trial and not of a built tree.

Cell count and the tag setting
------------------------------

================== ========== ========== ===============================
tag entries        synthesis  placement  as placed, with tree and hold
================== ========== ========== ===============================
64 (trial 1)       75,801     77,635     83,314 (predicted)
32 (trial 2)       72,499     79,186     85,809 (predicted)
32 (trial 3)       73,736     79,965     87,162 (predicted)
================== ========== ========== ===============================

The rows come from different RTL, so they do not isolate the tag Measured alone on one RTL snapshot, 32 entries saved 3,846 synthesized
cells (5.2%) and 962 flops against 64, but across three placements at 32
entries the placed count stayed at 79,000 to 81,000, against 76,500 for one
at 64, because the core shrinks with the synthesized area and placement
then adds more buffers. We did not establish the cause. ``TAG_ENTRIES`` is set
to 32, the value in the accepted range that gives the fewest synthesized
cells on one RTL. A placement of the committed RTL at 64 entries, which
would settle the placed comparison, has not been run. Even at 32 the
design is about 74% over the plan as placed (87,162 predicted, review
finding R10). Flops are about 10,100 against the plan's 7,900
(``u_lsu_seq`` 3,018, ``u_oc_port`` 2,243, ``u_fill`` 2,109, ``u_req_xbar``
1,312), and buffers grow from about 9,800 after synthesis to 16,400 after
global placement. The count needs RTL or architecture changes, and it
stays open.

Not checked in these runs: hold (no clock tree), routing and congestion at
the channel mouths, the power grid's DRC and IR drop, and scan. The scan
flop swap and stitching come with the first full pass.
