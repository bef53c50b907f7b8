Fourth pass, to detailed routing
================================

The fourth pass is ``make signoff`` from a clean clone of commit 2e9e331,
with an empty HOME and 14 threads (``THREADS=14 FLOW_THREADS=14``), meant
as the release run. Its flow is the third pass's with the two changes of
runs/scan_order.rst: the scan chains stitched after global placement, and
global routing with up to 40 rerouting rounds that fails on any overflow
left, followed by detailed routing to the router's own end. The run
reached detailed routing, which was still converging when the session's
time ran out. It was stopped there, so this pass has no GDS, no
extraction and no sign-off run.

Results
-------

=========================================== ==================== ====================
figure                                      third pass rerun      fourth pass
                                            (bebf3ab)             (2e9e331)
=========================================== ==================== ====================
cells after the tree, without taps          94,001                95,075
cell area after the tree                    --                    12,040.3 um2
hold buffers                                9,926                 11,756, 7.12% of
                                                                  cell area
SLVT share                                  --                    16.1%
setup after placement repair                +0.1 ps (probe F)     -59.7 ps
setup after the tree's repair, func         -37.6 ps, 459         -111.3 ps, 1,702
                                            endpoints             endpoints
clock insertion and skew at SS, tree step   287.4 / 67.2 ps       310.4 / 85.3 ps
clock insertion and skew at FF, tree step   201.6 / 52.4 ps       221.7 / 67.8 ps
``scan_en`` to its SE pins, FF (late)       --                    181 to 259 ps
global route overflow at 10%                18,969 (no rounds)    0 (40 rounds allowed)
global route wirelength                     --                    1,592,244 um
detailed routing                            not started           1,733 violations
                                                                  after round 14,
                                                                  stopped
=========================================== ==================== ====================

The clock figures are ``make clock-report`` on the tree's database with
placement parasitics, the same for both modes. The setup figures are the
tree step's repair table (``4_1_cts.log``), with ``scan_en`` held low.

Global routing
--------------

The tree and its 11,756 hold buffers did not bring overflow back. Global
routing ended clean at a 10% layer adjustment in 3 min 32 s::

    M2              837970        536204           63.99%             0 /  0 /  0
    M3             1116051        625065           56.01%             0 /  0 /  0
    M4              825700        469890           56.91%             0 /  0 /  0
    M5              846151        305820           36.14%             0 /  0 /  0
    M6              727345        360456           49.56%             0 /  0 /  0
    M7              718069         93418           13.01%             0 /  0 /  0

Detailed routing
----------------

Round 0 took 21 min and left 115,423 violations, most on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   7894      0   2958      0   1562      0    174
    Metal Spacing      145   3749      0   6136      0   2331      0    230
    Short                0  16383    891   5249    102   3879    102    532
    eolKeepOut           0  32634      0   9455      0   7749      0    909

The later rounds left 67,077, 68,333, 27,262, 17,699, 12,966, 10,453,
8,750, 7,278, 5,952, 3,903, 2,941, 2,180, 1,968 and 1,733 violations
(rounds 1 to 14), at 9 to 27 min a round and a peak of 39 GB. The router
was converging, but more slowly from round 12 on, and not fast enough for
the session. The run was stopped during round 15.

Two global routes of the same tree database with harsher layer
adjustments, each with up to 40 rounds, show how much room is left for
guides that ask less of M2:

============================================= ============ ============ ======
adjustment                                    overflow     wirelength   time
============================================= ============ ============ ======
10% on every layer (the flow)                 0            1,592,244 um 3.5 min
50% on M2, 30% on M3, 10% above               0            1,782,217 um 22 min
25% on every layer (the platform's default)   not ended    --           --
============================================= ============ ============ ======

The route at 25% was still in its rounds after 32 of 40 and was stopped
with the run.

Setup
-----

The worst path after the tree's repair ends at the enable of a clock gate
copy of the LSU sequencer's P2 registers::

    255.4   u_lsu_seq.att_banks[0]$_SDFFE_PN0P_/CLK
    ...     arbiter grant and load_access, about 850 ps of logic
   1176.2 ^ u_lsu_seq.u_access_gate.u_icg_45/ENA (ICGx4_ASAP7_75t_SL)
    195.0   capture clock at the gate, 60 ps before the launching flop
    -44.6   library setup time
   -111.2   slack (VIOLATED)

The enable reaches its gate copies through six long-wire buffers (about
170 ps). With the chains no longer drawing the P2 registers together, they
spread along the south band with their gate copies, and the enable must
reach all of them. The third pass's worst path (-37.6 ps) was a bank write
gate's enable. The fix belongs at the enable's cause, a grant computed in
the same cycle as the load, and was not made in this pass.

Not run
-------

Detailed routing was stopped before its end, so the ECO stage, the GDS,
extraction, the sign-off run, the hold report, the views and the IR check
were not run on this pass. The clock figures have no extraction.
