Clock tree trials
=================

These runs decided how the tree is built. Each figure is the late rising
arrival at SS in mode ``func``, with the constraints' derates, from
``scripts/clock_report.tcl`` on the database right after the tree was built
and the banks were joined, with parasitics estimated from placement.

Gates as written
----------------

The first tree was built on the trial placement with the scan flops in
(RTL of 4a32128) and the RTL's 79 clock gates as synthesised. It missed
both limits, with 480.5 ps of insertion and 161.7 ps of spread at SS (307.4
and 122.7 ps at FF).

The tree builder puts every clock gate on a tree of its own (it calls them
macros) and builds a subtree below each gate. The two are balanced in steps
of a whole delay buffer. 8,703 of the 10,128 flops sit behind gates, some of
which drive 500 to 1,249 flops, and those flops arrived between 319 and
477 ps.

Gate copies
-----------

``flow/clock_gates.tcl`` splits every gate, by location, into copies of at
most 24 flops (79 gates became 528). On the same placement, with the same
LVT buffers::

    icg_clk       528 min  234.2 mean  295.8 max  337.6
    gated        8703 min  306.6 mean  361.7 max  404.2
    free         1425 min  332.0 mean  362.4 max  386.8
    insertion 404.2 ps (limit 350), skew 97.6 ps (limit 80)

The gated and free flops now had the same mean. Two causes of the
remaining insertion were read from the clock paths. The port's driver
carried the 62 um trunk to the first buffer at the core's centre, which
reached 89.6 ps at that buffer's output, and the register tree carried six
delay buffers in series (about 100 ps) to match the gates' side.

The same trial showed the reset path into the gates. With the copies added
after repair, ``rst_n`` reached 16 gate enables through one ``OR3x1`` with a
967 ps slew and missed setup by 594 ps. The gate copies sample their enable
about 65 ps ahead of their flops, and the gate's setup time is about 70 ps.
The gates now take a registered copy of ``rst_n`` (see the specification's
reset distribution).

Root buffer and SLVT buffers
----------------------------

The first full trial (working tree of 12:30, before commit 431be04) added a
``BUFx24`` beside the ``clk`` pin and built the tree from SLVT ``BUFx12f``::

    flop        10129      259.8      308.0      343.2       83.4
    bank           32      300.2      314.9      332.6       32.3
    insertion 343.2 ps (limit 350), skew 83.4 ps (limit 80)

The earliest sinks were whole gate copies: those of the collector port's
map and input registers (259.8 to 262.3 ps) and of the request crossbar's
write registers (267 to 280 ps).

Skew trim
---------

``flow/cts_repair.tcl`` now buffers sinks that lie more than 70 ps ahead of
the latest one. Tried on the first full trial's tree: buffering 22 leaf nets
gave 276.6 to 343.2 ps (66.6 ps), and buffering 11 whole gate copies ahead
of their clock pins, which also moves their enable checks later, gave 273.3
to 343.2 ps (69.9 ps).

A tree without subtrees below the gates
---------------------------------------

With ``-clk_nets`` naming only the root net, the builder leaves the gate
copies' nets alone and each copy drives its flops itself. Most sinks then
fell between 290 and 320 ps, but copies whose 19 flops lay apart reached
357 to 379 ps, and the trim, which measures against the latest sink, made
the spread worse (251 to 379 ps). This was not adopted.

Trees by region and kind
------------------------

The second pass ended its tree step with sinks from 278.5 to 372.5 ps at
SS, and the routed database read 393.8 ps of insertion and 115.0 ps of
skew. We rebuilt the tree's structure rather than trimming after it. The
trials below ran the tree step without repair and read every flop and bank
clock pin in the step's own session (both corners loaded, so the SS
arrival, with the constraints' derates). Trials 1 to 3 estimate clock wires
as ``flow/setup.tcl`` does (M5), trial 4 and the runs as ``flow/cts.tcl``
now does (M4). Trial 1 used the second pass's placement. The others redo
placement from the second pass's global placement with the new
``flow/clock_gates.tcl``.

Trial 1, gate copies as leaves. The gated nets are handed to the builder as
nets to skip, so each copy drives its flops itself and the builder clusters
the copies as it clusters leaf buffers. With clusters of 20 flops and
20 um, the flops spread from 214.1 to 363.8 ps. The gate copies' clock
pins alone spread from 163.0 to 249.4 ps, and the gates themselves took
37.6 to 99.7 ps (``ICGx2``, LVT). The levels of the tree were balanced to
within 7 ps down to the H-tree's last buffers, and the spread came from
the last stage. The builder hangs its clusters on the last branches by
count, up to 97 um away (up to 54 ps of wire). Deeper H-trees
(``-num_static_layers``), ``-sink_clustering_levels``,
``-distance_between_buffers`` and ``-clustering_unbalance_ratio`` gained
nothing. With sink clustering off, the H-tree runs down to every sink and
the flops spread from 238.4 to 354.7 ps, with the free flops at 251.2 to
279.8 ps.

Trial 2, gate copies within 16 um. Each copy now also keeps its flops
within 16 um (width plus height) and is an ``ICGx4`` in SLVT (809 copies).
The flops spread from 216.7 to 298.4 ps and the gates took 18.7 to 42.8 ps,
but the copies' clock pins still spread from 194.2 to 255.8 ps. Branch
points of the H-tree fall inside the bank row, the builder moves their
buffers to the row's south edge, and those buffers feed the north band
over 55 to 73 um::

    clknet_6_48__leaf_clk_root  15 sinks at y 103 to 123 um, driver at (192, 66), 49.6 ps of wire
    clknet_6_20__leaf_clk_root  11 sinks at y 66 to 123 um, driver at (72, 65), 36.6 ps of wire

Trial 3, regions around the bank row. The sinks are split into the south
region, the north band and the strips at either end of the row, and each
region gets a tree from its own buffer beside the root. Each bank gets a
buffer beside its clock pins, and the buffer joins the tree as a gate
copy does. The flops spread from 230.6 to 291.0 ps and the banks from
234.5 to 260.2 ps. The builder's latency balance inserted 57 delay
buffers, some of them behind gate copies, and the latest sinks were those
behind its own delay buffers.

Trial 4, trees by region and kind. Gate copies with bank buffers and free
flops now get separate trees in each region, with the builder's balance off
(``-no_insertion_delay``). ``flow/cts_repair.tcl`` moves a sink that hangs
more than 20 um from its driver to a nearer net at the same arrival (102
sinks), joins sinks of a region too small for a tree to the nearest net of
their kind (one flop at the west end), and pads the top of the tree that
holds the earliest sink with a ``BUFx2`` for as long as that narrows the
spread. A copy of one or two flops ran 10 to 15 ps ahead of full ones, so
groups under eight flops are split only when they are scattered over more
than 64 um. The sinks spread from 218.9 to 270.2 ps::

    clock tree: sinks 169.8 to 272.5 ps before tree balance
    clock tree: clk_east_flops_buffer padded with BUFx2_ASAP7_75t_SL, sinks 180.5 to 271.7 ps
    clock tree: clk_south_gates_buffer, sinks 218.7 to 270.0 ps
    clock tree: clk_north_flops_buffer, sinks 232.2 to 237.4 ps

Clock wire estimate. On the second pass's routed database, routed clock
wire lay 24% on M2, 30% on M3, 27% on M4 and 17% on M5, and the leaf nets
73% on M2 and M3. Against the flow's extracted SPEF at SS, the M5 estimate
read the flops 8.9 ps early on average (standard deviation 4.1, at most
24.5), and M4's values 3.0 ps early (3.7, at most 16.3). The tree step
now uses M4 for clock wires, and the clock report still uses M5.

Runs 1 and 2 took the whole tree step with repair on a placement that
also carries the ``scan_en`` buffer tree (751 gate copies). Run 1 had 9
flop clock pins with 60 to 62 ps of slew at SS, on a net whose 15 flops
lay 42 to 55 um from their driver. In run 2 such a driver moves to the
centre of its sinks (14 drivers), and the worst clock pin slew fell to
44.9 ps at SS (a bank pin) and 33.5 ps at FF. The step took 14 minutes on
4 threads. The figures below come from ``make clock-report`` on each
``4_cts.odb`` with placement estimates (``CLOCK_REPORT_SPEF`` empty), and
from ``make hold-report`` and a setup reading with the functional
constraints, on the same databases::

    Clock report, mode func, corner SS
    flops       10134      213.4      235.3      260.1       46.7
    banks          32      242.2      249.7      257.9       15.7
    insertion 260.1 ps (limit 350), skew 46.7 ps (limit 80)
    Clock report, mode func, corner FF
    insertion 184.9 ps (limit 350), skew 42.5 ps (limit 80)

============================  ======================  =================  =================
placement estimates           second pass, tree step  run 1              run 2
============================  ======================  =================  =================
insertion, SS (ps)            372.5                   258.9              260.1
skew, SS (ps)                 94.0                    45.5               46.7
insertion, FF (ps)            267.0                   181.3              184.9
skew, FF (ps)                 82.2                    38.9               42.5
bank pins from flop mean, SS  -37.7 to +40.7          +6.9 to +22.7      +6.8 to +22.6
bank pins from flop mean, FF  -27.8 to +22.5          +6.6 to +19.9      +6.5 to +19.9
worst setup, func, SS (ps)    -8.1                    -6.1               -6.1
worst hold, func, FF (ps)     not read                +7.6               +7.6
worst hold, shift, FF (ps)    not read                +1.2               +1.2
hold buffers                  7,902 (576.1 um2)       9,210 (671.5 um2)  9,206 (671.2 um2)
clock buffers (dummy loads)   2,071 (530)             316 (171)          316 (171)
============================  ======================  =================  =================

Both modes read the same at each corner. The worst setup paths now end on
bank 15's write data registers (-6.1 and -0.2 ps, 6.3 ps of TNS), and the
worst gate enable has +0.6 ps (``u_req_xbar.g_bank[6].u_write_gate.u_icg_10``).
A gate copy is now clocked only one gate delay (about 30 ps) ahead of its
flops. Setup repair in the step ended at +1.5 ps. The step's closing report
reads -140.8 ps with ``scan_en`` free, on paths from ``scan_en`` into the
banks' ``ren_in`` and ``wen_in``, which neither sign-off mode times.

We keep run 2. Its skew is 1 to 4 ps above run 1's, and its clock pins stay
below sign-off's 60 ps of slew with room to spare.

Open items. The banks now arrive 7 to 23 ps after the flops' mean, a
stronger bank buffer (``BUFx16f`` or ``BUFx24``) moved them by less than
2 ps, and hold repair put 741 buffer loads at bank inputs against 262 in
the second pass. Nothing was routed. The routed tree at SS will read later
than these estimates (the second pass gained 9 ps on average and up to
24 ps at a flop, most of it on long leaf nets, which the new tree no longer
has), so the margins left are about 90 ps of insertion and 33 ps of skew
at SS. Clock slew at TT, port register skew and the sign-off timing run
were not run on these databases. The specification's clock tree section
still describes the trim and the bank join that this tree replaces.
