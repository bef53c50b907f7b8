Eighth pass
===========

The eighth pass keeps the RTL of the seventh pass (9bbc43b) and changes
the flow at the causes that the seventh pass's reports named
(runs/seventh_pass.rst). Every change is in commit 70ee9d3, except the
second ECO round (a19dda5 and 84761c5):

- **Wire capacitance estimate.** ``flow/rc_correlation.tcl`` compared, on
  the seventh pass's final database, the wire capacitance that placement
  estimates with the platform's signal values against the sign-off run's
  SS extraction, on every 20th signal net (3,871 nets)::

      box width um   nets  C est fF  C ext fF  C ratio  R ratio
           0 to 5    3243    1791.1    1904.0    1.063    1.908
           5 to 20    340    1637.7    1862.9    1.137    1.513
          20 to 50    165    1567.0    2061.8    1.316    1.322
          50 to 100    88    1297.2    1756.8    1.354    1.026
         100 to 10000  35     778.3    1125.4    1.446    0.753
                all  3871    7071.3    8710.7    1.232

  Placement and the tree step repaired against this short estimate, and
  the route took about 130 ps from their figure. The flow now scales the
  signal wires' capacitance by 1.35 (``ULM_SIGNAL_CAP_SCALE``,
  ``flow/setup.tcl``), the ratio of the nets over 20 um on which the
  setup paths ran. The resistance stays the platform's: the extracted sum
  of the long nets is 0.75 to 1.03 times the estimate.
- **Port buffers.** ``buffer_ports`` gave every port a ``BUFx2``, and no
  later repair resized them: 3,558 of the seventh pass's 3,564 port
  buffers were still ``BUFx2`` at sign-off, and its worst path ran through
  one (``input622``, 50.3 fF, 333 ps of slew). The ports now get
  ``BUFx4f_ASAP7_75t_L`` (``BUFFER_PORTS_ARGS``).
- **Slew and capacitance margins.** ``repair_design`` keeps 15% below the
  Liberty limits (``SLEW_MARGIN``, ``CAP_MARGIN``), in the flow and in the
  ECO; the seventh pass ended with 163 slew pins on 38 nets, most of them
  ``BUFx5`` and ``BUFx6f`` drivers of 32 loads.
- **Repair at global routing.** The seventh pass repaired nothing between
  the tree step (+0.8 ps) and global routing (-84.1 ps). The global route
  step (``flow/global_route.tcl``) now runs ``repair_design`` and setup
  repair with the global route's parasitics (``scan_en`` held low, 40 ps
  of margin, ``ULM_GRT_SETUP_MARGIN``), each followed by legalization and
  an incremental route of the changed nets. The tree step's 60 ps margin
  (0207b99) is in this run too; probe E had judged it only to global
  routing.
- **ECO margins.** The first round's setup repair aims 10 ps above the
  clock over every violating endpoint (it worked 30% of them before), and
  its hold repair 15 ps (10 ps before, with -0.3 ps at sign-off).
- **A second ECO round** (stage ``eco2``, after the first round's sign-off
  run below): it reads the first round's result, extracts its route and
  repairs with 10 ps of setup and hold margin.

The run is ``make`` in a clean clone at 14 threads (``THREADS=14
FLOW_THREADS=14``, empty HOME), from synthesis to the first ECO round and
its sign-off run at 70ee9d3, then the second round at 84761c5.

Synthesis to global routing
---------------------------

Synthesis gives the seventh pass's netlist (73,308 cells, 9,524 flops).
The chain stitch made 32 chains of 297 or 298 flops. Placement's
``repair_design`` inserted 384 buffers in 130 nets, where the scaled
estimate found 130 slew and 22 capacitance misses, and placement's setup
repair ended at -12.4 ps by its own estimate (the seventh pass: +0.9 ps on
the short one). The tree step's setup repair, asked for 60 ps of margin,
ended at -19.3 ps and its hold repair added 11,127 buffers (12,597).

Global routing: no overflow, 1,447,171 um, and the whole step with its
repairs took 16.6 min.

==================================================== =========== ==========
global route step                                    before      after
                                                     repair      repair
==================================================== =========== ==========
worst setup, ``scan_en`` held low                    --          +32.8 ps
TNS, ``scan_en`` held low                            --          0
worst setup, ``scan_en`` free (its own paths)        -110.0 ps   -109.7 ps
worst hold, ``scan_en`` free                         -12.1 ps    -12.1 ps
slew and capacitance violations                      62, 0       0, 0
==================================================== =========== ==========

``repair_design`` inserted 88 buffers in 54 nets; setup repair found 191
endpoints under its 40 ps margin and worked 57 of them (30%), with 108
cells resized, 17 buffers and one clone. With ``scan_en`` free the worst
paths are ``scan_en``'s own, which neither sign-off mode times. The figure
before repair was read with ``scan_en`` free only.

Detailed routing: no violation after 8 rounds and 61.5 min (40,539,
10,265, 8,942, 303, 38, 2, 2, 0), 1,241,796 um of wire and 1,335,258 vias,
at a peak of 38.0 GB.

The routed database read **-16.3 ps** at SS before the ECO (``scan_en``
low, the ECO's own extraction), against -129.5 ps in the seventh pass;
hold -5.9 ps, 50 slew and no capacitance violations.

First ECO round and its sign-off run
------------------------------------

The first round inserted 88 buffers in 90 nets for slew, repaired all 69
setup endpoints under its margin to +5.2 ps by its own view (3 left under
the margin), and for hold found 3,425 endpoints under 15 ps and inserted
3,444 buffers (+1.5% of area). In all 7,485 cells were new or changed and
3,533 added. Its route of every net was clean after 8 rounds (42,558,
10,771, 9,466, 362, 33, 7, 7, 0) in 49.7 min at a peak of 40.4 GB; the
stage took 57 min.

``make signoff RECORD=--record`` on the first round's database::

    PASS  lock, size, structure, design, bench (15 of 15), placement,
          equiv, coverage, mutants, lvs, grid, crossings, rtl, gatesim,
          drc, parasitics, corners, macros, exceptions, constrained,
          clocks, sdc, routing, goals
    OPEN  slack        setup/func/SS -12.7 ps, 8 of 22,001 endpoints
                       (u_lsu_seq.remaining[0] to line_lanes[2]), 37.7 ps
                       in all; TT +81.0 ps, FF +110.4 ps;
                       hold/func/FF and hold/shift/FF -18.9 ps, 9
                       endpoints (u_req_xbar.g_bank[10].write_data_q[14]
                       to the bank's wdata_in[14]), SS +14.2 ps
    OPEN  electrical   slew at 8 pins at SS (worst 0.340 ns at
                       _088369_/B1), 7 at TT, 8 at FF; capacitance and
                       port buffers pass
    OPEN  power, ir    the command's error on macro_mw (below)
    SIGNOFF OPEN ulm (not signed off): 24 passed; open: power, ir, slack,
    electrical

Figures: 94,749 placed cells, 12,465.0 um2 of cell area (54.5% of the
core), 1,242,190 um of wire, clock latency 215.4 ps and skew 51.6 ps at
SS, clock pin slew 36.9 ps at TT, port register skew 26.4 ps.

The own checks that ran before the second round began: the floorplan
check, the clock report (SS 262.2 ps latest, 57.9 ps spread; FF 179.0 and
41.6 ps) and the IR check (VDD 1.53%, VSS 1.66%) pass; the hold report
reads the sign-off run's -18.9 ps at FF, with 14,571 hold buffers, 8.52%
of 12,464.7 um2 (limit 10%). The sign-off run's own scan and reset
simulations were stopped with the rest of the run when the second round
was started.

The worst hold endpoint is a bank's write data pin, which needs 50 ps of
hold after its clock. An OpenSTA session loaded as the ECO loads it reads
the same -18.93 ps on the final database with the sign-off SPEF, so the
ECO's view of a route is sign-off's. On the route before the ECO the same
pin's worst path was the rising one, arriving 36.8 ps later: the first round's
changes and its new route of every net moved this path by more than its
15 ps margin. The setup misses are the LSU's line pick (``remaining`` to
``line_lanes``), as in the seventh pass before its ECO.

Second ECO round
----------------

``make eco2`` (84761c5). In this clone the first round's result was kept
as ``5_5_eco1.odb`` and the stage ``eco``'s key was written by hand for
the new ``flow/eco.tcl``, whose first round differs only in taking its
input and margins from the stage; the first round was not run again. The
second round's own view of the first round's route read the sign-off
run's figures exactly (setup -12.7 ps, hold -18.9 ps, 8 slew pins). It
inserted 7 buffers in 14 nets for slew, resized 3 cells and swapped pins on
5 for setup (its view +5.8 ps), and inserted 24 hold buffers (its view
+10.3 ps): 97 cells new or changed, 31 added. Its route of every net was
clean after 6 rounds (43,796, 11,277, 9,394, 520, 25, 0); the stage took
46 min.

``make signoff RECORD=--record`` on the second round's database (its
figures are the committed runs/signoff.csv)::

    PASS  the same 24 checks as the first round's run
    OPEN  slack        setup/func/SS -8.8 ps, 7 of 22,001 endpoints
                       (u_lsu_seq.lookup_line[12] to lookup_line[3]),
                       32.6 ps in all; TT +79.2 ps, FF +108.5 ps;
                       hold met: FF +2.4 ps, TT +6.9 ps, SS +14.6 ps,
                       both modes
    OPEN  electrical   slew at 17 pins at SS (worst 0.354 ns at
                       _088369_/B1), 15 at TT, 16 at FF; capacitance and
                       port buffers pass
    OPEN  power, ir    the command's error on macro_mw (below)
    SIGNOFF OPEN ulm (not signed off): 24 passed; open: power, ir, slack,
    electrical

Figures: 94,780 placed cells, 12,467.3 um2 of cell area (54.5% of the
core), 1,242,010 um of wire and 1,367,722 vias, clock latency 215.6 ps and
skew 51.4 ps at SS, clock pin slew 36.7 ps at TT, port register skew
26.0 ps.

The worst setup path is the LSU's line lookup, from ``lookup_line`` through
the tag compare and hit logic into the next ``lookup_line``: 22 cells,
none of them slower than 80 ps, so it is the logic's depth rather than
one long wire.
The 17 slew pins are the far loads of two nets, each a ``BUFx10`` driving
32 loads (``place24653`` and ``place24656``); the ECO's ``repair_design``
sees changed nets without wires (EST-0027) and left them. A full route of
every net after each round moves paths by more than a few ps: the second
round's 97 changes turned the first round's -12.7 ps on the line pick
into -8.8 ps on the line lookup, and 8 slew pins into 17.

Own checks on the second round's database (``make signoff``):

====================== ======= ==================================================
check                  result  figure
====================== ======= ==================================================
floorplan-check        pass    frozen outline
clock-report           pass    SS 262.6 ps latest, 57.6 ps spread at the flops;
                               FF 179.2 / 41.6 ps; both modes alike
hold-report            pass    FF +3.6 ps, SS +13.7 ps; 14,595 hold buffers,
                               8.53% of 12,467.0 um2 (limit 10%)
ir-check               pass    1.8 mW a bank: VDD 1.53%, VSS 1.66% (limit 2%)
ir-check-fails         pass    the check fails on its damaged input
scan-sim, -fails       pass    32 chains, 9,523 flops, on the final netlist
xreset-sim, -fails     pass    four-state reset simulation
====================== ======= ==================================================

The hold report reads +3.6 ps at FF where sign-off reads +2.4 ps on the
same endpoint (``u_fill.g_slot[0].slot_data[26]``); the 1.2 ps between
the two was not looked into. ``make views``
built every view, ``make views-check`` passes (Liberty at most 6.2 ps at
SS and 3.3 ps at FF outside the allowance, tolerance 12 ps), ``make
views-check-fails`` passes, ``make pin-order`` rewrote
``doc/pin_order.txt``, and ``runs/ulm_route.png`` is this database's GDS.

The power and ir checks stop on the specification's
``macro_mw.fakeregfile_128x64 = 0.0`` with signoff 1.6d, as before; they
were also run again alone (``--only power,ir``) on the seventh pass's
database this session, with the same error.

Figures of the whole run
------------------------

================================== =========== =========== =========== ===========
figure                             7           8, before   8, round 1  8, round 2
                                               the ECO
================================== =========== =========== =========== ===========
setup at SS                        -77.0 ps    -16.3 ps    -12.7 ps    -8.8 ps
endpoints missing at SS            177         --          8           7
setup at TT / FF                   +74.4/+113  --          +81.0/+110  +79.2/+109
hold at FF                         -0.3 ps     -5.9 ps     -18.9 ps    +2.4 ps
slew pins at SS                    163         50          8           17
hold buffers, share of cell area   8.20%       --          8.52%       8.53%
placed cells                       90,403      --          94,749      94,780
cell area (um2)                    11,838.8    --          12,465.0    12,467.3
================================== =========== =========== =========== ===========

Column "8, before the ECO" is the ECO's own reading of the routed database
(its extraction, ``scan_en`` low for setup); the others are sign-off
runs.

What follows
------------

- Setup at SS, -8.8 ps on 7 endpoints: the LSU's line lookup and line
  pick, whose depth the flow no longer has any slack to hide. The cause
  is in the sequencer's one-cycle lookup; a change there is an RTL change
  after freeze and was not made.
- Slew at 17 pins on two 32-load nets. The ECO's slew repair should see
  the extracted wires of the nets it changes.
- Each ECO round routes every net again, which moves the paths it did not
  change. An ECO that keeps the unchanged nets' wires was tried before
  and failed (``flow/eco.tcl``); it is not solved.
