Third pass, to global routing
=============================

The third pass took the RTL of commit 73670ff (a fill buffer of one line,
the LSU return select in groups of two pairs) through synthesis, the
floorplan, placement, the clock tree and global routing with ``make grt``,
on the working tree of commits 680c847 to d485ec6: the bank row at 87.5% of
the core, synthesis buffers removed at the floorplan, the ``scan_en`` tree,
the clock tree of six regional trees with gate copies as leaves, clock
wires estimated on M4, and the grid over the banks of d485ec6. Detailed
routing was not started, because global routing still overflows. The
figures below are at SS with 5% OCV and placement parasitics unless
marked, on 14 threads.

Results
-------

=========================================== ==================== ====================
figure                                      second pass           third pass
=========================================== ==================== ====================
cells without taps                          96,174 (routed)       93,886 (tree)
flops                                       10,134                9,091
SLVT share                                  13.5%                 15.6%
setup after the tree's repair, func         -13.1 ps              -43.4 ps, 614
                                                                  endpoints
hold after repair, func, SS and FF          --                    +15.0 / +4.7 ps
hold buffers                                7,902, 4.47%          9,589, 5.84%
clock insertion and skew at SS, tree step   372.5 / 94.0 ps       274.5 / 51.5 ps
clock insertion and skew at FF, tree step   267.0 / 82.2 ps       190.2 / 41.0 ps
bank clock pins from the flops' mean, SS    -37.7 to +40.7 ps     -2.4 to +24.2 ps
``scan_en`` to its SE pins, SS (late)       33 to 3,099 ps        279 to 380 ps
global route overflow at 10%                57,552                18,984
global route wirelength                     --                    1,682,433 um
=========================================== ==================== ====================

The clock figures are ``make clock-report`` on ``4_cts.odb`` with placement
parasitics, the same for both modes::

    sinks       count   earliest       mean     latest     spread
    flops        9091      223.0      245.6      274.5       51.5
    banks          32      243.2      253.0      269.8       26.6
    all          9123      223.0      245.6      274.5       51.5

The second pass's routed tree read 21 ps more after extraction, and the
margin left at SS is 75 ps of insertion and 28 ps of skew.

Setup
-----

The tree step's repair ended at -43.3 ps with 614 endpoints, all on the
write data registers of banks 15 and 9. The worst path starts at the fill
buffer's registered bank mask (``u_fill.write_banks[8]``, an ``SDFHx1``
driving 15.7 fF with a 204 ps slew), passes the write grant logic and the
write data select, and ends at ``u_req_xbar.g_bank[15].write_data_q[38]``,
whose gate copy is clocked 35 ps before the launching flop::

    246.5   clock network delay (propagated), launch
    384.9 ^ u_fill.write_banks[8]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    675.1 v _067238_/Y (OR4x1_ASAP7_75t_SL)
    978.8 v _104995_/Y (OA222x2_ASAP7_75t_SL)
   1146.4 ^ u_req_xbar.g_bank[15].write_data_q[38]$_DFF_P_/D
    211.4   clock network delay (propagated), capture
    -43.4   slack (VIOLATED)

The global route step reads -156.9 ps with ``scan_en`` free; those paths
run from ``scan_en`` into the banks' enables, which neither mode times.

Global routing
--------------

::

    M2              837791        574261           68.54%            13 /  0 / 9983
    M3             1116129        649533           58.20%             1 / 10 / 354
    M4              825710        536063           64.92%             7 /  0 / 5608
    M5              846300        307914           36.38%             0 / 14 / 477
    M6              728943        412310           56.56%             6 /  0 / 2060
    M7              718681         61095            8.50%             0 /  4 / 502
    Total          5073554       2541176           50.09%            27 / 28 / 18984

The same placement read 13,490 in a global route of ``3_place.odb``, so
the tree and its 9,589 hold buffers added about 5,500. The congestion map
(``runs/third_grt_congestion.png``) shows one hot area, in the south band
under pairs 1 and 2 next to the LSU pins, where the lane address
registers, their compares and the store data broadcast meet, and a smaller
one in the channels of pairs 6 and 7. ``runs/third_place.png`` is the
placement (from ``make flow-report``, rerun after the grid's end halo was
halved, see below).

IR drop
-------

``make ir-check`` on ``5_1_grt.odb`` (no parasitics, the cells at their
46.2 mW workload power) read 2.04% on VDD and 6.25% on VSS at 1.8 mW a
bank, and 2.05% and 6.28% at 6.2 mW. The banks themselves read 5.6 to
8.5 mV at 6.2 mW. The worst points are cells in the rows next to the bank
row's halo: a bank clock buffer above the row on VDD and a hold buffer
below it on VSS (43.7 mV). Those rows got no via stacks along the row,
because the bank grid's halo touched their rails. The grid's halo at the
banks' ends was halved in 18b9b55, after this pass's floorplan. With the
grid rebuilt by that ``flow/pdn.tcl`` on a copy of ``5_1_grt.odb``, the
check read 1.47% on VDD and 2.05% on VSS at 1.8 mW a bank, the worst now a
hold buffer in the row just north of the bank row (14.3 mV), and the banks
1.6 to 3.0 mV. The sign-off ir check was not run on either grid.

Rerun on the committed flow
---------------------------

``make flow-report`` had rerun the floorplan and placement with the grid
of 18b9b55, so ``make grt`` was run once more on commit bebf3ab, whose flow
is that of 18b9b55, from the floorplan on. Against the first run:

=========================================== ==================== ====================
figure                                      first run (d485ec6)   rerun (bebf3ab)
=========================================== ==================== ====================
cells without taps                          93,886                94,001
setup, func, placement parasitics           -43.4 ps              -38.5 ps
hold buffers                                9,589                 9,926
clock insertion and skew at SS              274.5 / 51.5 ps       287.4 / 67.2 ps
clock insertion and skew at FF              190.2 / 41.0 ps       201.6 / 52.4 ps
``scan_en`` to its SE pins, SS (late)       279 to 380 ps         277 to 367 ps
global route overflow at 10%                18,984                18,969
own IR check at 1.8 mW a bank               2.04% / 6.25% (fail)  1.93% / 1.99% (pass)
=========================================== ==================== ====================

The rerun's worst IR point is a clock buffer of the north gate tree at
the west end (13.5 mV on VDD, 13.9 mV on VSS), and the banks read 1.6 to
3.0 mV. Its clock spread at SS is 16 ps wider than the first run's, from
bank pins that arrive up to 42 ps after the flops' mean, within the limit
but with 13 ps of margin left for extraction.

Not run
-------

Detailed routing, the ECO stage, extraction, the sign-off run and the
views were not run on the third pass. The figures above other than the
global route are on placement parasitics.
