Ninth pass
==========

The ninth pass lays out the RTL of commit e667036, in which a configure
packet completes only once no cache entry at or above the new limit is
pending. The allocator used to answer from the packet's decode cycle, so a
configure of limit 2 completed while entry 6 still waited for its fill.
The bench's directed cases ``configure_shrink_pending`` and
``configure_shrink_sweep`` (``test=model_cache``, 3b29b68 and 25050fe)
fail on the RTL before e667036 and pass on it. The flow is that of the
eighth pass (70ee9d3 with the two ECO rounds of 84761c5), unchanged.

The specification's limits no longer set ``power.macro_mw``, so the
sign-off power and ir checks run for the first time since the sixth pass,
with each bank at its own Liberty power on the workload.

The run is ``make final`` in a clean clone of e667036 at 14 threads
(``THREADS=14 FLOW_THREADS=14``, empty HOME), then ``make signoff
RECORD=--record`` in the same clone at 56b1d3d, whose later
commits change the bench, the documents and the project's own IR check but
no input of a flow stage.

Synthesis to the route
----------------------

Synthesis gives 74,545 cells with 9,524 flops (the eighth pass: 73,308).
The chain stitch made 32 chains of 297 or 298 flops over 9,523 flops.

=============================== =============== ===============
step                            eighth pass     ninth pass
=============================== =============== ===============
placement repair, setup         -12.4 ps        -63.8 ps
tree step repair, setup         -19.3 ps        -88.4 ps
tree step hold buffers          11,127          11,294
global route after its repair   +32.8 ps        +30.6 ps
global route overflow           0               0
detailed route, rounds, time    8, 61.5 min     8, 53.2 min
route before the ECO            -16.3 ps        -37.2 ps
=============================== =============== ===============

Setup figures before global routing are the flow's own estimate with
``scan_en`` free; the global route's is with ``scan_en`` held low, and the
route's is the ECO's own reading with its extraction. Placement and the
tree step end further from the clock than in the eighth pass, at the
request crossbar's write data registers (``write_data_q``), and the
repair after global routing brings the two passes to the same figure.
Global routing took 14.6 min with its repairs and 1,451,801 um of wire.
Detailed routing ended with no violation after 8 rounds (38,944, 10,626,
9,611, 309, 5, 3, 3, 0) at a peak of 37.2 GB.

The worst paths before the ECO are the LSU's line pick
(``u_lsu_seq.line_lanes``), 14 endpoints under zero, as in the eighth
pass.

ECO rounds
----------

================================= =============== ===============
figure                            round 1         round 2
================================= =============== ===============
reads, by its own extraction      -37.2 ps setup, -42.2 ps setup,
                                  -16.3 ps hold,  -2.3 ps hold,
                                  50 slew pins    8 slew pins
setup endpoints repaired          20 of 20        25 of 25
its own view after repair         +10.6 ps        +10.2 ps
slew buffers, hold buffers        98, 4,001       11, 13
cells new or changed, added       8,638, 4,101    156, 24
route rounds, time                9, 52.9 min     9, 54.7 min
peak memory                       40.8 GB         40.5 GB
================================= =============== ===============

The first round repaired every setup endpoint to +10.6 ps by its own
view, but its route of every net moved the line pick back to -42.2 ps, as
the second round read it. Each round routes every net again, and that
moves paths that it did not change by up to about 50 ps.

The second round's route was clean after 9 rounds (43,549, 11,295,
10,422, 422, 21, 5, 4, 4, 0); each round's stage took about 60 min.

Sign-off run
------------

``make signoff RECORD=--record`` at 56b1d3d (its figures are the committed
runs/signoff.csv). A first run at 25050fe was stopped once the electrical
check had failed only on the pending row of the eighth pass's slew misses,
under which nothing failed any more; 56b1d3d removes that row and the
power and ir rows, and the run was started again::

    PASS  lock, size, structure, design, bench (15 of 15), equiv, grid,
          coverage, mutants, rtl, lvs, gatesim, crossings, drc, power,
          macros, parasitics, electrical, placement, corners, ir, clocks,
          constrained, exceptions, sdc, routing, goals
    OPEN  slack   setup/func/SS -13.7 ps, 11 of 21,984 endpoints, 80.1 ps in
                  all (u_lsu_seq.remaining[14] to line_lanes[11]);
                  TT +103.9 ps, FF +149.5 ps; hold met in both modes:
                  FF +8.1 ps, TT +16.6 ps, SS +24.5 ps
    SIGNOFF OPEN ulm (not signed off): 27 passed; open: slack

================================== =============== ===============
figure                             eighth pass     ninth pass
================================== =============== ===============
setup at SS                        -8.8 ps         -13.7 ps
endpoints missing at SS            7               11
setup at TT / FF                   +79.2/+108.5    +103.9/+149.5
hold at FF / TT / SS               +2.4/+6.9/+14.6 +8.1/+16.6/+24.5
slew pins at SS                    17              0
power at TT (workload)             not run         134.2 mW
IR drop VDD / VSS (sign-off)       not run         1.26% / 1.77%
clock latency, skew at SS          215.6, 51.4 ps  214.8, 49.6 ps
clock pin slew TT, port skew       36.7, 26.0 ps   43.3, 21.5 ps
placed cells                       94,780          97,941
cell area (um2), utilization       12,467.3, 54.5% 12,706.0, 55.3%
wire (um), vias                    1,242,010,      1,256,850,
                                   1,367,722       1,398,788
================================== =============== ===============

Power is 134.2 mW at TT on ``test=workload`` (2,447.7 ns, 100% of 342,558
pins annotated): the banks 97.0 mW at their own Liberty power (about
6.1 mW each), the cells 37.2 mW, of which the clock takes 9.0 mW and
leakage 2.4 mW. The ir check, with the banks at that power and each rail
fed at its 12 M9 pin shapes, reads VDD 1.26% (8.8 mV, at bank 5) and VSS
1.77% (12.4 mV, at a hold buffer) against 2%. The Vt mix is 15,354 of
97,941 cells SLVT (15.7%, at most 25%).

The worst setup paths are the LSU's line pick, from ``remaining`` through
the lane compares into ``line_lanes``, as in the eighth pass's first
round; a fix needs the pick split over two cycles, an RTL change that was
not made.

Own checks on the same database (``make signoff``):

====================== ======= ==================================================
check                  result  figure
====================== ======= ==================================================
floorplan-check        pass    frozen outline; 15,354 of 97,941 cells SLVT (15.7%)
clock-report           pass    SS 262.0 ps latest, 56.3 ps spread at the flops;
                               FF 180.9 / 42.9 ps; both modes alike
hold-report            pass    FF +8.1 ps, SS +18.7 ps; 15,308 hold buffers,
                               8.78% of 12,705.7 um2 (limit 10%)
ir-check               pass    1.8 mW a bank, cells at the sign-off run's
                               37.2 mW: VDD 1.56%, VSS 1.59% (limit 2%)
ir-check-fails         pass    the check fails on its damaged input
scan-sim, -fails       pass    32 chains, 9,523 flops, on the final netlist
xreset-sim, -fails     pass    four-state reset simulation, 46 checks
====================== ======= ==================================================

The hold report reads +18.7 ps at SS where sign-off reads +24.5 ps; at FF
both read +8.1 ps. The difference at SS was not looked into. The own IR
analysis spreads the cells' power by STA's default activity, so its worst
point lies in the cell area west of the bank row, where sign-off's
workload activity puts less. ``scan_en`` reaches its 10,157 SE pins 278.4
to 373.9 ps after the port at SS (late). The hand-off views and the pin
order were not rebuilt from this database.

What follows
------------

- Setup at SS, -13.7 ps on 11 endpoints: the LSU's line pick, limited by
  logic depth.
- Each ECO round routes every net again. Here the first round's repair to
  +10.6 ps read -42.2 ps after its route; an ECO that keeps the unchanged
  nets' wires is not solved (``flow/eco.tcl``).
- The hand-off views were not built from this database.
