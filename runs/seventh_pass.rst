Seventh pass
============

The seventh pass carries three changes made after the sixth pass
(runs/sixth_pass.rst), each at the cause that the sixth pass's reports
named:

- the ECO bars the flow's ``DONT_USE_CELLS`` (d6a1b33). The ECO script
  loads the database itself and never called ``set_dont_use``, so its
  repairs in 6b used barred cells. The worst setup path of 6b (-371.4 ps)
  ran through ``wire37145``, an ``HB1xp67`` repair buffer driving 46.2 fF
  against its 23.0 fF limit, 448 ps on that one stage;
- the LSU return's word selects are decoded in P3 and registered one-hot,
  and the LSU access and store data fields load whenever the access
  register is free and a request is at the head (9bbc43b, review finding
  L8). In 6a the return's select decode crossed three long wires from
  ``u_lsu_seq.ret_words`` to the selects beside the banks (-125.1 ps), and
  at the tree step the access gates' enables waited for the sequencer's
  next-state logic and limit checks (-92.8 ps);
- the chain stitch puts a ``BUFx2`` in place of the tie cell of every
  ``scan_out`` port that has no port buffer (9bbc43b). In the sixth pass
  26 to 28 ports met a chain's last flop directly.

Both runs below are ``make`` in clean clones at 14 threads (``THREADS=14
FLOW_THREADS=14``, empty HOME).

Run 6c: the fixed ECO on the sixth pass's route
-----------------------------------------------

The clone of 6b (6deb4df) with the ECO fix added (500ec86, the same change
as d6a1b33) ran ``make eco`` on the sixth pass's routed database and then
``make signoff``. Its repairs changed 3,004 cells and added 969, and its
detailed route of every net reached no violation after 8 rounds (49,088,
13,539, 11,963, 596, 19, 5, 5, 0) at a peak of 39.0 GB. The whole ECO stage
took 67 min.

The sign-off run was stopped after its timing, electrical and power checks
had reported, because its routing check and the seventh pass's detailed
routing together came close to the machine's memory (see below). The
checks that report after its timing (routing, clocks, sdc, constrained,
exceptions, goals and record) did not report. Figures::

    setup/func  SS -95.1 ps, 289 of 21,141 endpoints
                (u_lsu_seq.check_wg[2] to u_lsu_seq.u_access_gate.u_icg_38/ENA)
                TT +78.5 ps, FF +122.4 ps
    hold/func   SS +21.5 ps, TT +10.7 ps, FF +2.7 ps (shift alike)
    slew        33 pins at SS (worst 0.398 ns at u_lsu_seq.head_addr[454] D),
                6 at TT, 2 at FF; capacitance: none
    port_buffers 26 scan_out ports without a buffer (the stitch of 6deb4df)

========================= ============ ============ ============
figure                    6a, no ECO   6b, ECO      6c, ECO with
                                                    the cells barred
========================= ============ ============ ============
setup at SS               -125.1 ps    -371.4 ps    -95.1 ps
endpoints missing at SS   1,620        626          289
setup at TT               +43.0 ps     -32.1 ps     +78.5 ps
hold at FF                -9.1 ps      +0.3 ps      +2.7 ps
slew pins at SS           540          263          33
capacitance pins          2            50           0
========================= ============ ============ ============

With the barred cells kept out the ECO gains 30 ps of setup at SS, mends
hold and leaves a sixteenth of the slew misses. The worst path is now the
access gate enable that 9bbc43b takes off the sequencer's logic. The own
checks on 6c: ``make clock-report`` passes (SS 261.3 ps insertion and
61.0 ps skew, FF 179.8 and 43.1 ps), and ``make hold-report`` reads
+0.1 ps at FF in func and -2.9 ps at FF in shift (``l2_fill_data`` into
``u_fill.g_slot[1].slot_data[26]``), with 12,866 hold buffers, 8.14% of the
cell area.

Run 7: synthesis to GDS at 9bbc43b
----------------------------------

Yosys's statistics after synthesis count 73,324 cells with 9,524 flops
(the sixth pass: 73,136 and 9,092; the one-hot selects add 432). The chain stitch added a ``BUFx2`` at
each of the 32 ``scan_out`` ports (32 chains of 297 or 298 flops).
Placement repair ended at +0.9 ps, where the sixth pass's stopped short of
its violations.

At the tree step an OpenSTA report of the database (placement parasitics,
``scan_en`` held low, a scratch script) reads +0.8 ps and no missing
endpoint, against -92.8 ps in the sixth pass. Of its 400 worst endpoints
the least slack is on bank read rows, the LSU's attempt banks, its wait
entry and the line lookup. The LSU gate copies' enables come from +7.4 ps
on (12 among the 400), and no response register is among them.
Hold repair added 12,597 buffers (12,029).

Global routing: no overflow, 1,412,727 um, 11.9 min; its own timing
(``scan_en`` free) -84.1 ps and TNS -3.45 ns, against -120.6 ps and
-5.8 ns in the sixth pass.

Detailed routing: no violation after 8 rounds and 56 min (37,153, 9,628,
8,467, 320, 56, 2, 2, 0), 1,212,201 um of wire and 1,298,788 vias, at a
peak of 36.9 GB. A first start of this stage was killed by the kernel at
21 min, in its second round, when the sign-off run of 6c beside it took
the rest of the memory; the stage was started again alone and the figures
are that run's.

The routed database read -129.5 ps at SS before the ECO (432 endpoints,
TNS -12.0 ns, ``scan_en`` low, the ECO's own extraction). The worst paths
had moved to the LSU's line pick: from ``head_addr`` through the 16-to-1
line select and the 25-bit compares of every lane into ``line_lanes``,
whose flop is clocked 44 ps before the gated ``head_addr`` flops. The tree
step had read them at +3 to +7 ps, so routing took about 130 ps from them.

The ECO (the cells barred) changed 2,298 cells and added 865, and its
detailed route of every net ended clean after 9 rounds (39,067, 10,003,
8,771, 372, 52, 12, 6, 6, 0) in 50 min, at a peak of 39.5 GB; the whole
stage took 55 min.

Sign-off run
^^^^^^^^^^^^

``make signoff RECORD=--record`` on the database after the ECO (its
figures are the committed runs/signoff.csv)::

    PASS  lock, size, placement, structure, grid, bench (15 of 15),
          crossings, equiv, design, coverage, rtl, macros, mutants, lvs,
          gatesim, parasitics, corners, drc, exceptions, clocks,
          constrained, sdc, routing, goals
    OPEN  slack        setup/func/SS -77.0 ps, 177 of 21,996 endpoints
                       (lsu_req_addr[362] to u_lsu_seq.head_conflict[63]),
                       2.981 ns in all; TT +74.4 ps, FF +113.1 ps;
                       hold/func/FF and hold/shift/FF -0.3 ps on one
                       endpoint (u_lsu_seq.head_addr[365] to
                       u_lsu_seq.head_addr[423] SI); hold at SS +15.1 ps,
                       TT +6.0 ps
    OPEN  electrical   slew at 163 pins at SS (worst 0.448 ns at
                       _076481_/B), 76 at TT, 71 at FF; capacitance and
                       port buffers pass
    OPEN  power, ir    the same error as the sixth pass (below)
    SIGNOFF OPEN ulm (not signed off): 24 passed; open: power, ir, slack,
    electrical

No check fails. Figures: 73,308 cells in synthesis (64,279 logic cells,
9,524 registers), 90,403 placed cells, 11,838.8 um2 of cell area (52.5% of
the core), wire 1,212,767 um, clock latency 211.6 ps and skew 59.8 ps at
SS, clock pin slew 38.1 ps at TT, port register skew 29.9 ps.

==================================== =========== =========== ===========
figure                               6a          6c          7
==================================== =========== =========== ===========
setup at SS                          -125.1 ps   -95.1 ps    -77.0 ps
endpoints missing at SS              1,620       289         177
setup at TT                          +43.0 ps    +78.5 ps    +74.4 ps
hold at FF                           -9.1 ps     +2.7 ps     -0.3 ps
slew pins at SS                      540         33          163
capacitance pins                     2           0           0
scan_out ports without a buffer      28          26          0
sign-off checks passed               16          --          24
==================================== =========== =========== ===========

The worst setup path is now an LSU address input. Its port buffer
(``input622``, ``BUFx2_ASAP7_75t_L``) drives 50.3 fF over the long net to
the lane compares, at a slew of 333 ps (104 ps), and a second ``BUFx2``
takes another 205 ps; the compare itself is three gates. The port's
budget takes 420 ps of the cycle outside the block. The slew at that
second buffer's input (``place23728/A``, 0.431 ns) is among the slew
misses.

An OpenSTA read of the final database with the sign-off run's SS
parasitics (``scan_en`` held low, a scratch script) gives -66.7 ps, where
sign-off reads -77.0 ps, and 94 missing endpoints among its 200 worst. By
group of endpoints:

================================================ =========
endpoints                                        worst ps
================================================ =========
LSU lane compares (``head_conflict``), inputs    -66.7
LSU line pick (``line_lanes``)                   -29.5
LSU access gate copies, ENA                      -4.2
LSU store data gate copies, ENA                  +2.7
LSU response registers (``resp_word``)           +114.8
================================================ =========

Of the 94, 61 are the LSU sequencer's line pick and served-lane registers
(``remaining``, ``att_lanes``, ``att_banks``, ``line_lanes``). The return
into the response registers, the worst path of 6a, now has 115 ps to
spare, and the access gates' enables miss by 4 ps.

The power and ir checks still stop on the specification's
``macro_mw.fakeregfile_128x64 = 0.0`` with signoff 1.6d ("must be a macro
of the layout, with a power above zero"); the check was run again on the
sixth pass's 6a database with that version and gave the same error.

Own checks
^^^^^^^^^^

====================== ======= ==================================================
check                  result  figure
====================== ======= ==================================================
floorplan-check        pass    frozen outline
clock-report           pass    SS 262.0 ps insertion, 66.2 ps skew; FF 177.6 /
                               45.3 ps; both modes alike
hold-report            fail    FF -0.3 ps in func and shift
                               (u_lsu_seq.head_addr[423] SI), as in the
                               sign-off run; SS +15.1 ps; 13,312 hold buffers,
                               8.20% of 11,838.5 um2
ir-check               pass    1.8 mW a bank: VDD 1.76%, VSS 1.74% (limit 2%)
ir-check-fails         pass    the check fails on its damaged input
scan-sim, -fails       pass    32 chains, 9,523 flops, on the final netlist
xreset-sim, -fails     pass    four-state reset simulation, 46 checks
====================== ======= ==================================================

The own hold report and the sign-off run now agree at FF; in 6c they were
2.6 ps apart in func. The IR drop fell from 2.01% to 1.76% on VDD with the
same grid. The worst node of 6b lay in the band just south of the bank
row's west half (about 33 x 75 um); what moved it in this placement was not
looked into.

``scan_en`` reaches its 10,169 SE pins 285.3 to 380.8 ps after the port at
SS and 172.5 to 258.6 ps at FF (late arrivals).

``make views`` built every view from this database, and ``make
views-check`` passes: the LEF check, and the Liberty check at SS (largest
difference outside the allowance 5.8 ps, tolerance 12 ps) and FF (3.0 ps).
``make views-check-fails`` passes (each check fails on its damaged copy).
``make pin-order`` rewrote ``doc/pin_order.txt`` (the same pins; the
database's hash changed), and ``runs/ulm_route.png`` is the GDS of this run
(``make route-picture``, scaled to 1000 x 500 pixels). There is no
congestion picture: the congestion report of a global route with no
overflow is empty.

Probe E: a setup margin at the tree step
----------------------------------------

The tree step read +0.8 ps and the route -129.5 ps, so its repair had
aimed at a figure that routing does not keep. Probe E took run 7's
placement (the stage keys carried over) and ran the tree step and global
routing again with ``SETUP_SLACK_MARGIN = 60`` for the tree step's repair
only, in a clone at the lowest priority beside run 7's ECO:

============================================= ============ ============
figure                                        run 7        probe E
============================================= ============ ============
tree step, ``scan_en`` low (OpenSTA)          +0.8 ps      +17.1 ps
repair's own final slack (setup)              +0.0 ps      +14.3 ps
repair time                                   127 s        474 s
global route, ``scan_en`` free, WNS           -84.1 ps     -78.7 ps
global route, TNS                             -3.45 ns     -2.09 ns
global route, overflow and wire               0, 1.413 m   0, 1.407 m
============================================= ============ ============

The repair did not reach the margin it was given (542 endpoints were left
under it), and the area grew by 0.1%. The probe was not routed, so what it
gains after detailed routing is not known. The setting is in the flow from
0207b99, for the tree step only (``ULM_CTS_SETUP_MARGIN``).

What follows
------------

- Setup at SS: the LSU address inputs' port buffers, which drive the long
  nets to the lane compares with a ``BUFx2``; the LSU line pick, a 16-to-1
  select of 25-bit lines and 16 compares in one cycle, which the route took
  to -129.5 ps before the ECO; and the margin of the tree step's repair
  (0207b99), which probe E judged only to global routing.
- Slew at 163 pins, the port buffers among them.
- Hold at FF, -0.3 ps on one scan input.
