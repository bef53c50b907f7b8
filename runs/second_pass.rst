Second pass
===========

The second pass took the RTL of commit 3af43b2, in which the bank ports are
held off while ``rst_n`` is low, through ``make signoff RECORD=--record``
on the flow of commit 54e5034 (14 threads for the flow, 8 for the sign-off
run). Each stage ran once, from synthesis to GDS, and the whole sign-off
run and the project's own scripts ran on its ``6_final.odb``.

Placement
---------

In the first pass the flow left ``scan_en`` free from the floorplan on, so
that hold repair after the tree would see the shift paths. Placement and
its setup repair then timed the 470 ps input through the SE pins of every
flop and clock gate, and those pins were the worst endpoints when placement
repair began (-70 ps, 9,717 violating endpoints at 50% density). Both sign-off modes hold
``scan_en`` constant, so timing-driven placement
(``flow/place_timing.tcl``) and placement repair now hold it low as
functional mode does. Placement repair then ended at a worst slack of
+0.2 ps with no violating endpoint.

Density and padding were judged by a single global route of ``3_place.odb``
with layer adjustments of 50% on M2, 30% on M3 and 10% above, no extra
rounds, all on the RTL of 3af43b2::

    placement                      M2       M4       M6       total overflow
    60% density, 1 site padding    67,095   36,634   13,039   135,639
    50% density, 1 site padding    62,428   33,721   11,785   120,654
    50% density, no padding        59,170   31,788   11,124   119,458
    50%, padding, scan_en held     57,260   32,065   10,874   118,072

The flow now places at 50% density with one site of padding either side
of each cell. Padding made no difference to global routing and was kept for
the detailed router's pin access, which this pass did not measure on its
own. Horizontal layers carry most of the overflow (45,669 of 63,500 in the
report's regions), while M7 is a quarter used. The worst regions moved from
the south edge of the bank row to the north band over pairs 0 to 4 (bank
read data) and the south edge around the LSU pins.

Clock tree and hold
-------------------

On this placement the bank buffers, each hung on the nearest tree net 20 to
60 ps ahead of the flops' mean, landed up to 60 ps after the mean, because
the nearest such nets lay 34 to 62 um away. ``flow/cts_repair.tcl`` now
fits the delay that a join adds against distance (41.2 ps + 0.82 ps/um on
this tree) and tries each bank that is more than 10 ps off on the three
nets whose estimated arrival comes nearest the mean::

    clock tree: mean arrival 311.4 ps over 10134 flops
    clock tree: g_bank\[9\].u_bank.u_macro fed from clknet_leaf_16_clk_root, 11.6 ps from the mean (was 63.3)
    clock tree: g_bank\[0\].u_bank.u_macro fed from clknet_3_2_0_clk_root_regs, 39.3 ps from the mean (was 39.3)
    clock tree: 118 gate copies and 7 leaf nets trimmed, sinks now 278.5 to 372.5 ps

Seven of the ten late banks came within 23 ps. Three of the moved banks
landed early instead (banks 8, 10 and 11, down to 278 ps), and bank 0 found
no better net. The latest sinks are not banks but flops on two wide leaf
nets at the west end and in the north band (``clknet_leaf_39`` and
``clknet_leaf_43``, whose flops lie up to 60 um apart), at 360 to 372 ps.
Of 10,150 sinks (the flops and the banks' read clocks), 506 arrive after
340 ps.

Setup repair after the tree, with ``scan_en`` held low, ended at -13.1 ps
with 18 violating endpoints (the first pass: -93.6 ps). Read again at SS
with the functional constraints and placement parasitics, the worst path is
-8.1 ps, from ``rst_n`` through a chain of nine buffers to the fill
buffer's select register. ``rst_n`` now also feeds the enables of all 16
banks.

Hold repair leaves out ``scan_en``'s own paths, which neither sign-off mode
times. It found 4,215 endpoints (worst -64.3 ps, at collector input
registers) and inserted 7,902 buffers, against 9,426 in the first pass. A
trial that let hold repair use the kit's HB delay cells inserted only 466
of them and stopped with hold unmet (-17.9 ps at a bank's mask input), and
was dropped. The message of commit 194e53b also blames them for 2.7 ns of
setup misses with ``scan_en`` free. Those misses are on the ``scan_en``
buffer chain below and appear without the delay cells too.

``scan_en`` itself is now driven through a chain of about 70 buffers
(3.1 ns from the port to the last clock gate), which repair_design built
for slew and which no setup repair looks at any more. Neither sign-off
mode times it, but a tester must leave that much time after each change of
``scan_en``.

Routing
-------

Global routing (``flow/global_route.tcl``, 10% on every layer, no extra
rounds) left 57,552 overflows, against 53,281 in the first pass::

    M2              830499        602315           72.52%            25 /  1 / 26415
    M4              826162        561165           67.92%            11 /  1 / 11463
    M7              732880        134758           18.39%             0 /  4 / 909
    Total          5081750       2868447           56.45%            43 / 43 / 57552

Detailed routing stopped after round 0, as ``flow/route.mk`` now asks. The
round took 62 minutes on 14 threads (peak 37 GB) and left 300,039
violations, against 370,112 in the first pass::

    [INFO DRT-0199]   Number of violations = 300039.
    Short                0      1  54361   2629  15568    547  21854   1369   4498    315   3493     48    221
    eolKeepOut           0      0  50737      0  21725      0  36251      0   8297      0   2688      0    237

Fill, the final report and the GDS followed. This is the first routed
database and GDS of the design, and it is not clean.

.. image:: ulm_route.png

Sign-off
--------

The whole run (every check, both modes, SS, TT and FF) on ``6_final.odb``
and ``6_final.gds`` ran twice, each time with the project's own scripts
after it. The first run wrote ``runs/signoff.csv``
(``--record``) and still carried the pending rows of the first pass, so ten
checks that now pass failed on their stale rows. ``signoff/pending`` was
then rewritten from its misses and ``make signoff`` repeated without
``--record``, on the same databases. Its record check passed (16 of 16
items against the first run's figures), and it ended::

    SIGNOFF OPEN ulm (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The misses, each with its row in ``signoff/pending``::

    setup/func/SS   -0.15978 ns, u_oc_port.wr_lanes[8]$_DFFE_PP_/QN to u_oc_port.u_map_gate.u_icg_30/ENA; 2833 of 23100 endpoints miss
    hold/func/FF    -0.004995 ns, u_oc_port.in_rd0_wg[0]$_DFFE_PP_/QN to u_oc_port.in_rd0_valid$_SDFFE_PN0P_/SI; 15 of 23100 endpoints miss
    drop/VDD        7.8263 % (at most 2), 54.8 mV at g_bank[9].u_bank.u_macro (76.378, 83.904)
    lvs shorts      2814 shorts
    drc             7137 violations on 68 of the die's 338 windows

Setup at TT (+18.5 ps) and FF (+55.8 ps) is met, and shift mode has over
7.3 ns of setup slack at every corner. Structure, gate-level simulation
(from all four starts, on the synthesized and the final netlist),
equivalence, crossings, the grid, power and the parasitics passed.

The project's own scripts, on the routed database with the flow's SPEF::

    insertion 393.8 ps (limit 350), skew 115.0 ps (limit 80)     SS, func and shift
    insertion 286.6 ps (limit 350), skew 100.9 ps (limit 80)     FF, func and shift
    hold buffers 7902, 576.1 um2, 4.47% of 12893.7 um2 of cells (limit 10%)
    PASS Vt mix: 12969 of 96174 cells SLVT (13.5%, at most 25%)
    walk: 32 chains, 10134 scan flops, 0 other flops, longest chain 318

The scan shift simulation, the reset simulation and both of their broken
copies behaved as they should. The extracted clock is about 21 ps later at
SS than the tree step's estimate. The latest sink is a flop at the west
edge beside the row (``u_lsu_seq.ret_words[10]``, on a leaf net whose flops
span 60 um), and the earliest is bank 8's write clock, which the join's
refinement moved early.

The hold report first read -103.5 ps in shift, on ``scan_en``'s own paths
to the SE pins, which it timed because it frees ``scan_en`` to pass clock
edges through the gates. Sign-off's shift mode holds ``scan_en`` high by
case analysis and never times those paths, so the report now leaves them
out as the flow's hold repair does. In the second run it read::

    worst hold slack   func: +2.8 ps at SS, -6.7 ps at FF    shift: +10.5 ps at SS, -5.0 ps at FF

Sign-off reads -5.0 ps at FF in both modes. The report uses the flow's
SPEF and sign-off its own extraction.

What went unchecked
-------------------

The pass did not measure padding's effect on the detailed router alone.
The outline follows the synthesized area at 48%, so the RTL change moved it
from 252.720 x 126.360 um to 253.260 x 126.630 um. The ``scan_en`` buffer
chain was read but not changed. Each bank draws 6.2 mW in the sign-off
power run by its Liberty, and the limits file's 1.8 mW is added on top
(127 mW for the 16 banks), where the requirements plan 1.8 mW a macro, so
the IR drop was not judged at the planned macro power.
