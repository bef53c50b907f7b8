Sixth pass
==========

The sixth pass is ``make`` in clean clones at 14 threads (``THREADS=14
FLOW_THREADS=14``, empty HOME), from synthesis to the GDS, the whole
sign-off run, the project's own checks and the views. It is the first full
run with three changes made after the release run (runs/fifth_pass.rst):

- the request crossbar takes the LSU as the default source of each bank's
  write row, half mask and data and of its read row, so that the LSU's
  grant selects no data bit (64b9741, review finding L7);
- global routing weighs each net's resistance in its rerouting rounds
  (``-resistance_aware``, 5f8d175);
- the scan_en tree names its nets ``<buffer>_net`` and connects its
  buffers' supplies before marking them (8af2217).

It ran in three steps, each in its own clean clone, with the stages before
it carried over by their keys (which hash the contents of their inputs):

1. 64b9741: synthesis to global routing, judged there, then detailed
   routing.
2. 639a0bc, ECO with the bounded incremental global route: its detailed
   route was stopped (below). The clone then passed the ECO over
   (``ULM_ECO_SKIP``) and ran the final stage, the sign-off run with
   ``--record`` and the own checks on the unrepaired route: this is run
   **6a** below.
3. 6deb4df, ECO that destroys every signal wire before its detailed
   route: run **6b**.

Stage times (step 1): synthesis 2 min, floorplan 1 min, placement
8 min, tree 15 min, global routing 10.5 min, detailed routing 58 min.

Placement and tree
------------------

The repair after the tree ends at -77.4 ps (155 endpoints) with placement
parasitics and ``scan_en`` held low, against -111.3 ps (1,702) in the
fourth and fifth passes; 12,029 hold buffers (11,756 before). An OpenSTA
report of the tree database (placement parasitics, ``scan_en`` low, a
scratch script) reads -92.8 ps. Of its 400 worst endpoints, 153 miss:

================================================ ========= =========
endpoints                                        worst ps  missing
================================================ ========= =========
LSU access gate copies, ENA                      -92.8     31
LSU store data gate copies, ENA                  -59.0     36
``u_lsu_seq.lookup_line``                        -46.5     25
``u_lsu_seq.line_lanes``                         -24.2     2
fill, tags, allocation, L2 port, bank rows       -6.2      under 10 each
================================================ ========= =========

No write data register of the request crossbar is among them: the
change moved the LSU grant off the data path. The worst path now starts
at ``u_lsu_seq.check_wg[2]`` and runs through about 640 ps of the LSU
sequencer's next-state logic to ``load_access``, then five long-wire
buffers (about 160 ps) to the 31 copies of the access gate, each placed
at its registers.

Global routing
--------------

No overflow after the rounds, 10 min 28 s, 1,424,485 um of wire (the
release run: 1,774,915 um in 19.6 min)::

    M2              472941        308370           65.20%             0 /  0 /  0
    M3              875379        502537           57.41%             0 /  0 /  0
    M4              825700        465719           56.40%             0 /  0 /  0
    M5              846151        311040           36.76%             0 /  0 /  0
    M6              727345        364147           50.07%             0 /  0 /  0
    M7              718069        147848           20.59%             0 /  0 /  0

The step's own timing with global-route parasitics is -120.6 ps (TNS
-5.8 ns), against -493.0 ps (TNS -1,372 ns) in the release run's same
step. There is no congestion picture: the congestion report of a route
with no overflow is empty.

Detailed routing
----------------

No violation after 8 rounds and 58 min, at a peak of 37 GB, with
1,227,761 um of wire and 1,325,577 vias. Rounds 0 to 7 left 36,397,
12,178, 11,040, 550, 15, 4, 4 and 0 violations (14, 17, 14 and 8 min for
the first four). The release run took 9 rounds and 1 h 22 min from
63,345.

The ECO that kept the routed wires
----------------------------------

The ECO of 639a0bc (route stage's layer adjustments, at most 10 rounds,
congestion allowed) read setup -125.1 ps, hold -9.1 ps, 540 slew and 2
capacitance violations on the routed database, changed 2,723 cells, added
919, and destroyed the wires of 5,803 nets. Its incremental global route
ended in 44 s. Repair left hold at +10.0 ps and 74 slew violations. Its
detailed route then reached 1,963,514 violations at 40% of round 0, at
44 GB, and was stopped. A rerun of the same stage in a scratch folder
(4 threads) gave the same figures up to the detailed route, wrote the
database before it, and was stopped at 16 GB in round 0. On that
database every signal net has a guide (91,671 nets, 0 without, 85,825 with
wires). The cause of the violations was not found. The next ECO (6deb4df)
destroys every signal wire after the incremental global route, so the
detailed route draws all nets along their guides.

Run 6a: the route without ECO
-----------------------------

The routed database went through the final stage unchanged (the ECO
passed over) and ``make signoff RECORD=--record``; excerpt of the sign-off
run's summary::

    PASS  lock, size, placement, design, macros, bench (15 of 15), coverage,
          lvs, corners, drc, mutants, routing, exceptions, constrained,
          sdc, goals
    FAIL  structure, grid, crossings, equiv, parasitics, rtl, gatesim,
          clocks, record: every item passes; only the pending row is
          left, with nothing failing under it
    OPEN  slack        setup/func/SS -125.1 ps, 1,620 of 21,141 endpoints
                       (u_lsu_seq.ret_words[74] to
                       u_lsu_seq.g_resp[14].resp_word[14]); TT +43.0 ps,
                       FF +96.0 ps; hold/func/FF and hold/shift/FF -9.1 ps,
                       24 endpoints (u_req_xbar.bank_read_row[75] to
                       u_req_xbar.g_bank[1].write_row_q[0] SI)
    OPEN  electrical   slew at 540 pins at SS (worst 0.690 ns at
                       place22707/A), 175 at TT, 102 at FF; capacitance at
                       2 pins (u_lsu_seq.att_data[192] QN, 48.7 fF against
                       46.1 fF); port_buffers: 28 scan_out ports meet a
                       flop with no buffer between
    OPEN  power, ir    error: "power.macro_mw: fakeregfile_128x64 must be a
                       macro of the layout, with a power above zero"
    SIGNOFF FAIL ulm (not signed off): 16 passed

Figures of the run: 63,400 logic cells and 9,092 registers in synthesis,
87,851 placed cells, 11,440.9 um2 of cell area (51.3% of the core), wire
1,227,762 um, clock latency 213.8 ps and skew 55.4 ps at SS, clock pin slew
43.9 ps at TT, port register skew 27.0 ps.

The clock tree's misses of the release run are gone: the clocks check
passes in both modes (clock slew 43.9 ps at TT against 68.8 ps). The
checks that stopped on the release netlist (rtl, structure, crossings,
equiv, gatesim, power's netlist read) now read it, and grid and parasitics
find every scan_en tree buffer connected and extracted.

The power and ir checks stop on the specification's
``macro_mw.fakeregfile_128x64 = 0.0``, which the command's own help
describes as a figure added to each instance of the macro; the command
refuses zero. The project's IR analysis stands in (below).

The scan_out ports are new in the electrical check's list: the chain
stitch (``flow/scan_stitch.tcl``) joins the last flop of a chain to the
scan_out port itself where synthesis left no port buffer, as it did for 28
of the 32.

Own checks on the same database:

====================== ======= ==================================================
check                  result  figure
====================== ======= ==================================================
floorplan-check        pass    frozen outline
clock-report           pass    SS 262.3 ps insertion, 61.3 ps skew; FF 179.7 /
                               42.8 ps; both modes alike
hold-report            fail    FF -9.1 ps (u_req_xbar.g_bank[1].write_row_q[0] SI);
                               SS +7.3 ps; 12,029 hold buffers, 7.66% of
                               11,440.6 um2
ir-check               fail    1.8 mW a bank: VDD 2.01% (at _118354_, 33.0 x
                               74.8 um), VSS 1.85% (limit 2%)
ir-check-fails         pass    the check fails on its damaged input
scan-sim, -fails       pass    32 chains, 9,091 flops, on the final netlist
xreset-sim, -fails     pass    four-state reset simulation
====================== ======= ==================================================

``scan_en`` reaches its 9,746 SE pins 274.2 to 359.0 ps after the port at
SS (late arrivals) and 163.4 to 239.8 ps at FF, against 163.3 to 197.5 ps
and 94.0 to 112.0 ps in the release run.

The views were built from this database; ``make views-check`` passes at
both corners (LEF; Liberty with at most 7.8 ps at SS and 4.2 ps at FF
outside the allowance, tolerance 12 ps), where the release's Liberty view
missed on the scan outputs' setup by 20.1 and 17.5 ps.

Run 6b: the ECO on every net
----------------------------

The ECO of 6deb4df on the same routed database: the same repairs as
above (2,723 cells changed, 919 added, incremental global route in 61 s),
then the wires of all 85,825 routed signal nets destroyed (0 nets with pins
and no guide), and detailed routing of every net along its guide: 0
violations after 9 rounds (38,494, 12,783, 11,965, 529, 42, 4, 2, 2, 0) in
1 h 13 min at a peak of 40.4 GB, 1,228,610 um of wire and 1,341,552 vias.
The whole ECO stage took 1 h 22 min. Then the final stage, ``make signoff
RECORD=--record`` (its figures are the committed runs/signoff.csv), the
own checks and the views.

Excerpt of the sign-off run's summary::

    PASS  the same 16 checks as 6a
    FAIL  structure, grid, crossings, equiv, parasitics, rtl, gatesim,
          clocks, record: only the pending row is left, as in 6a
    OPEN  slack        setup/func/SS -371.4 ps, 626 of 21,141 endpoints
                       (u_lsu_seq.ret_read to
                       u_lsu_seq.g_resp[13].resp_word[28]); TT -32.1 ps,
                       22 endpoints (lsu_req_addr[356] to
                       u_lsu_seq.head_conflict[55]); FF +107.7 ps; hold met
                       at every corner (FF +0.3 ps, SS +20.1 ps)
    OPEN  electrical   slew at 263 pins at SS (worst 1.112 ns at
                       _082616_/C), 148 at TT, 39 at FF; capacitance at 50
                       pins (wire37145/Y, 46.2 fF against 23.0 fF);
                       port_buffers: 26 scan_out ports
    OPEN  power, ir    the same error as 6a
    SIGNOFF FAIL ulm (not signed off): 16 passed

Figures: 88,770 placed cells, 11,540.4 um2 of cell area (51.6%), clock
latency 213.3 ps and skew 55.1 ps at SS, clock pin slew 44.1 ps at TT,
port register skew 26.1 ps.

The ECO repaired hold and halved the slew misses, and made setup at SS
worse by 246 ps. The ECO's own figure after its repairs (-154.3 ps, the
changed nets without wires) was already below the routed database's
-125.1 ps: repair_timing did not reach the worst paths, and its repair
buffers (the ``wire*`` cells of repair_design) now drive long routes over
their capacitance limit. The new guides of the changed nets come from an
incremental global route that was allowed to leave congestion. Whether
the worst paths run through those nets was not checked, and no probe
separated the two causes; both are read from the reports only.

Own checks on 6b:

====================== ======= ==================================================
check                  result  figure
====================== ======= ==================================================
floorplan-check        pass    frozen outline
clock-report           pass    SS 262.4 ps insertion, 61.0 ps skew; FF 178.8 /
                               41.5 ps; both modes alike
hold-report            fail    FF -0.2 ps in func, -2.7 ps in shift
                               (l2_fill_data into u_fill.g_slot[1].slot_data[26]);
                               SS met; 12,837 hold buffers, 8.31% of 11,540.2 um2
ir-check               fail    1.8 mW a bank: VDD 2.01%, VSS 1.85% (limit 2%)
ir-check-fails         pass    the check fails on its damaged input
scan-sim, -fails       pass    32 chains, 9,091 flops, on the final netlist
xreset-sim, -fails     pass    four-state reset simulation
====================== ======= ==================================================

The own hold report reads the input paths from ``l2_fill_data`` 0.5 to
3 ps worse than the sign-off run (+0.3 ps at FF); the two were not
reconciled.

``scan_en`` reaches its 9,746 SE pins 276.5 to 369.8 ps after the port at
SS and 164.6 to 250.7 ps at FF (late arrivals).

``make views`` built every view from 6b. ``make views-check`` passes: the
LEF check, and the Liberty check at SS (largest difference outside the
allowance 10.9 ps, on the LSU inputs' setup, tolerance 12 ps) and FF
(5.4 ps). ``make views-check-fails`` passes (each check fails on its
damaged copy). ``make pin-order`` rewrote ``doc/pin_order.txt`` (the same
pins; the database's hash changed), and ``runs/ulm_route.png`` is the GDS
of 6b (``make route-picture``, scaled to 1000 x 500 pixels). The views of
6a passed the same checks (Liberty 7.8 ps at SS, 4.2 ps at FF).

What follows
------------

- Setup at SS at its causes: the LSU return into the response registers
  (the worst path of both databases), and the LSU access and store data
  gates' enables (the tree step's worst), whose enable crosses about
  160 ps of long-wire buffers to the gates' copies after about 640 ps of
  the LSU sequencer's next-state logic.
- The ECO: it must not lose setup. Its setup repair did not reach the
  worst paths, and its new guides come from a global route allowed to
  leave congestion. Why keeping the unchanged wires gave 1.96 million
  violations is not known.
- Electrical: a buffer between each chain's last flop and its scan_out
  port in the chain stitch; the slew and capacitance misses after that.
- IR drop on VDD (2.01%), 0.01 points over.

