First full pass
===============

The first pass took the full-size design from synthesis through scan, the
clock tree and hold repair to the first round of detailed routing, and a
whole sign-off run was made on the clock tree's database. Synthesis, floorplan, placement and the clock tree ran with
``make final`` on a checkout of commit 556c83d (8 threads). Global routing
stopped with overflow there (below), so routing ran from that run's
``4_cts.odb`` with the settings now in ``flow/route.mk`` and
``flow/global_route.tcl`` (12 threads). One step ran by hand on the judged
database: the clock root buffer, then named ``clk_root`` like its net, was
renamed ``clk_root_buffer``, because Yosys cannot read a netlist with a cell
and a wire of one name (seen in the first whole run). ``flow/cts.tcl`` now
gives it that name. The RTL is that of commit e1b75b3, which is still the
RTL.

Clock tree
----------

``flow/cts_repair.tcl`` reported, at SS with placement parasitics::

    clock tree: mean arrival 307.7 ps over 10134 flops
    clock tree: 30 leaf nets trimmed, sinks now 282.1 to 352.1 ps

Repair after the tree ended at a worst setup slack of -93.6 ps (the flow's
own view, with ``scan_en`` free), and hold repair inserted 9,426 buffers
(``RSZ-0032``) for 4,300 endpoints. Most of them sit on the LSU inputs
along the south edge, on the collector inputs along the north edge and on
the scan paths.

Routing
-------

The stock global route step spent over an hour in its congestion rounds at
the platform's 25% layer adjustment and was stopped (runs/congestion.rst).
The project's own step, at 10% and with no extra rounds, took 3.6 minutes::

    M2              825807        531269           64.33%            22 /  1 / 23420
    M4              822683        502753           61.11%             8 /  1 / 10397
    Total          5049313       2576501           51.03%            41 / 60 / 53281

Detailed routing's first round took 64 minutes and ended with 370,112
violations, mostly shorts and end-of-line keep-outs on M2 to M4::

    [INFO DRT-0199]   Number of violations = 370112.
    Short                0  66644   3919  21777    944  26113   1572   5322    641   5825     64    322
    eolKeepOut           0  60477      0  27636      0  44037      0  12070      0   4662      0    288

The router then started its second round, which had worked through 10% of
the die in 15 minutes, and it was stopped, because the remaining rounds
would not have ended within the session. No routed database was written.

Sign-off
--------

The whole run (``signoff run`` with every check, on ``4_cts.odb``) passed
lock, design, bench, coverage, mutants, size, equivalence, RTL lint,
crossings, placement and macros. The checks that need routed nets or a GDS
could not run, and structure, grid and gate-level simulation failed. Each
stands in ``signoff/pending`` with its reason.

The project's own scripts on the same database, with placement parasitics::

    insertion 352.1 ps (limit 350), skew 70.0 ps (limit 80)      SS, func and shift
    insertion 239.9 ps (limit 350), skew 52.4 ps (limit 80)      FF, func and shift
    worst hold slack 5.4 ps (FF, func), 7.0 ps (FF, shift), 12.9 ps (SS)
    hold buffers 9426, 687.3 um2, 5.43% of 12657.8 um2 of cells (limit 10%)
    scan-sim: 32 chains, 10134 flops, PASS
    PASS Vt mix: 13113 of 94873 cells SLVT (13.8%, at most 25%)

The reset simulation passed on the synthesized netlist (``xreset-sim: 15
control outputs, 32 tag entries, 2 resets, 46 checks, 0 failed, PASS``),
and its broken copy failed as it should. Not run: IR drop, DRC, LVS and the
power analysis, which need the routed database.
