Power grid over the banks
=========================

The 16 banks draw most of the block's current from a small part of its
area. Each bank is 8.36 um wide and 33.6 um tall, and the row of eight
facing pairs runs from y = 66.96 to 100.56 um. In the second pass's sign-off
power run each bank drew about 6.2 mW by its Liberty on the workload, 98.5
mW for the 16, and the cells drew 46.2 mW. At 0.7 V a bank at 6.2 mW takes
8.9 mA from each rail, and the specification's 2% is 14 mV a rail.

The sign-off ir check of the second pass fed each rail at its 12 M9 pin
shapes and added the limits file's 1.8 mW to each bank, 8.0 mW in all. It
judged 7.83% on VDD (worst at bank 9) and 7.77% on VSS (worst at bank 13).
The limits file now adds nothing, so sign-off will judge the banks at their
Liberty power, above the 1.8 mW a macro that the requirements plan.

The old grid
------------

Over a bank the old grid had only what the core grid left there:

===== ================================= =================================
layer old grid over a bank              new grid over a bank
===== ================================= =================================
M5    one or two core pairs, 0.12 um,   three pairs, 0.12 um, 2.7 um
      5.4 um pitch                      pitch, centred on the bank
M6    three core pairs, 0.288 um,       five pairs, 0.288 um, 8.0 um
      10.8 um pitch                     pitch, the outer ones at the ends
M7    none over 10 of the 16 banks      one pair, 0.544 um, centred
      (core pairs, 21.6 um pitch)
M8    two pairs over the row, 1.6 um,   three pairs over the row, 10.8 um
      21.6 um pitch                     pitch
M9    1.6 um, 21.6 um pitch, the pins   unchanged
===== ================================= =================================

A bank's current left its M4 rails through the one or two M5 straps that
cross it, ran along them to at most three M6 crossings, and then sideways
along M6 for up to 12 um to the nearest M7 strap. The current file of the
sign-off run shows it: of bank 9's 11.5 mA, 8.0 mA went from M5 to M6 at
the three crossings over the bank, and the other 3.5 mA came along M5 from
outside the bank. Over its lowest 10 um a bank had no M6 crossing at all.

Our own analysis
----------------

``make ir-check`` (``flow/ir.mk``, ``scripts/ir_check.tcl``) runs two
OpenROAD sessions. The load step reads the TT Liberty, the database, its
SDC and its SPEF if there is one, and writes the layers' resistance and
each cell's power. M8 and M9 get the extraction rules' 8.4e-3 and 8.9e-3
by ``set_layer_rc``, because the platform gives them none and the solver
stops on that (PSM-0021). The cells keep the shares that STA's default
activity gives them, scaled to a total of 46.2 mW, because that activity
alone gave 50 to 100 mW on these databases. The solve step reads the
database alone, gives each bank the power asked for, feeds each rail at its
block pins on their highest layer (the 12 M9 shapes), solves each rail with
``analyze_power_grid`` and fails above the limits file's ``ir_drop_pct``.
It also counts the tracks that the supply wires take over the banks.

=============== =============================== ===========================
variable        default                         use
=============== =============================== ===========================
``IR_ODB``      the flow's ``6_final.odb``      database
``IR_SDC``      the SDC beside ``IR_ODB``       clocks for STA's power
``IR_SPEF``     the SPEF beside ``IR_ODB``,     parasitics for STA's power
                if any
``IR_BANK_MW``  1.8                             power of each bank
``IR_CELL_MW``  46.2                            power of all the cells
``IR_OUT``      ``build/flow/ir``               tables and voltages
=============== =============================== ===========================

The check runs in two sessions because the solver adds STA's own power to
the power given to any instance that has a Liberty cell. A first version in
one session put 19.8 mA into bank 9 at 8.0 mW (STA's 5.9 mW plus the 8.0)
and read 13.45% on the routed database.

Calibration
-----------

On a copy of the second pass's routed ``6_final.odb`` with its
``6_final.spef`` and 8.0 mW in every bank:

======================================= ======== ======== ================
run                                     VDD      VSS      worst
======================================= ======== ======== ================
sign-off ir, second pass                7.83%    7.77%    banks 9 and 13
``make ir-check``                       7.54%    7.71%    banks 9 and 13
difference                              -0.29    -0.06
same two steps, M8 and M9 at sign-off's 7.69%    7.78%    banks 9 and 13
0.401 ohm a square
======================================= ======== ======== ================

The extraction rules' values give M8 and M9 0.336 and 0.356 ohm a square,
where sign-off takes 0.401. The rest of the difference is the cells' power,
which sign-off takes from the workload instance by instance. The last row
was run once by hand with the layer table edited, to find the cause.

Trials
------

Each trial rebuilt the grid (``pdngen -ripup``, then ``flow/pdn.tcl`` and
``pdngen``) on a copy of the second pass's ``3_place.odb`` and ran the two
steps by hand at 6.2 mW a bank:

=============================================================== ======= =======
grid                                                            VDD     VSS
=============================================================== ======= =======
old                                                             5.89%   6.02%
bank grid with four M5 pairs and one M7 pair, M8 at 10.8 um     2.01%   2.43%
the same with bank M6 pairs every 5.4 um                        1.32%   1.36%
the same with M8 back at 21.6 um                                1.88%   1.91%
three M5 pairs, M6 every 5.4 um                                 1.41%   1.37%
three M5 pairs, M6 every 8.1 um, no VDD pair at the top end     1.87%   1.56%
three M5 pairs, M6 every 8.0 um, not centred                    1.65%   1.55%
three M5 pairs, M6 every 8.0 um, centred (the new grid)         1.46%   1.48%
=============================================================== ======= =======

Denser M6 over the bank mattered most, with a pair of each rail at both
ends of the bank. We kept M6 at 8.0 um rather than 5.4 um, because the
specification keeps the banks' M6 for their escape, and M8 at 10.8 um,
which costs no signal track.

On a copy of ``4_cts.odb`` at 1.8 mW a bank, hold buffers in the cell row
just below the row's placement halo read up to 19.8 mV on VSS with the old
grid and 26.6 mV with the new bank grid at the full halo. Sign-off's own
voltages show the same cells at 48 to 50 mV on the routed database. In our
runs pdngen set no via on a rail that touches a macro grid's halo, and that
row's VSS rail lies on the halo's edge, so it had no via stack along the
row. The bank grid's halo at the ends is now half the placement halo (0.54
um), and those cells read 8.3 mV or less.

Results
-------

Worst drop of ``make ir-check`` on each database, VDD and VSS. The placed
and clock-tree databases are copies of the second pass's with the grid
rebuilt, read without a SPEF. The routed database is the second pass's own.

============================ ==== ============= ============= =============
database                     grid 8.0 mW        6.2 mW        1.8 mW
============================ ==== ============= ============= =============
``6_final.odb``, SPEF        old  7.54%, 7.71%  5.90%, 6.04%  1.90%, 3.68%
``3_place.odb``              old  7.52%, 7.69%  5.89%, 6.02%  1.88%, 1.94%
``4_cts.odb``                old  7.52%, 7.69%  5.88%, 6.03%  1.88%, 2.83%
``3_place.odb``              new  1.89%, 1.91%  1.46%, 1.48%  1.31%, 1.34%
``4_cts.odb``                new  1.89%, 1.91%  1.46%, 1.48%  1.39%, 1.26%
============================ ==== ============= ============= =============

With the old grid the worst spots are banks 9 (VDD) and 13 (VSS), except
at 1.8 mW on the routed and clock-tree databases, where a hold buffer below
the row is worst on VSS (``hold43508`` at 25.8 mV and ``hold40786`` at
19.8 mV). With the new grid the banks are worst at 8.0 and 6.2 mW (banks
14 and 2), with 6.5 to 10.4 mV over the 16 at 6.2 mW. At 1.8 mW the banks read 1.9 to 3.0 mV and the worst
spots are cells: registers just below the row on ``3_place.odb`` and clock
buffers at the east edge on ``4_cts.odb``, 9.2 to 9.7 mV.

On the placed copy with the new grid at 6.2 mW a bank::

    make ir-check IR_ODB=.../3_place.odb IR_BANK_MW=6.2
    ir: supply wires take 384 of 2788 M5 tracks over the banks (13.8%)
    ir: VDD worst 10.2 mV (1.46%) at g_bank\[14\].u_bank.u_macro (190.3180, 83.9040), banks 6.5 to 10.2 mV, 88592 nodes
    PASS ir VDD: 1.46% (at most 2.0%)
    ir: VSS worst 10.4 mV (1.48%) at g_bank\[2\].u_bank.u_macro (85.7740, 83.5200), banks 7.1 to 10.4 mV, 88592 nodes
    PASS ir VSS: 1.48% (at most 2.0%)

``check_power_grid`` found both rails connected on both rebuilt databases.

Tracks over the banks
---------------------

The check counts a track as taken where a supply wire over a bank lies
closer to it than the layer's spacing plus half a minimum wire:

===== ============= ============= ==============
layer tracks        old grid      new grid
===== ============= ============= ==============
M5    2,788         175 (6.3%)    384 (13.8%)
M6    8,416         592 (7.0%)    960 (11.4%)
M7    2,092         102 (4.9%)    320 (15.3%)
===== ============= ============= ==============

That leaves 2,404 M5 and 1,772 M7 tracks over the banks for the about
2,100 signals that cross the row, before the channels and gaps.

Failures seen
-------------

- 100 mW a bank (``make ir-check-fails`` on ``3_place.odb`` with the new
  grid): ``FAIL ir VDD: 23.56%``, and the target passed.
- The M5 straps over the banks removed from the new grid: ``FAIL`` at 4.12%
  and 4.18% at 6.2 mW. At 1.8 mW this grid passed (1.31%, 1.34%, the banks
  at 7.2 to 8.5 mV), because the M4 to M5 and M5 to M6 vias still overlap
  on the bank's rails. ``check_power_grid`` passed it as well.
- The M5 straps and the M4 to M5 vias removed: the solver stopped on the
  16 unconnected banks (PSM-0069), and so did ``check_power_grid``.
- A missing database: ``read_db`` stopped (ORD-0007), and make failed.

What was not run
----------------

The sign-off ir check needs a routed database and will run on the new grid
in the next full run. The flow's floorplan stage did not run with the new
``flow/pdn.tcl``. The grid was built by pdngen in our own session on placed
copies, and its spacing and vias were not checked against the deck, nor
was its effect on routing measured beyond the track counts above. The new
straps use the widths, spacings and cut pitches of the old grid. The cells'
power is STA's default activity scaled to the workload's total, not the
workload's own per instance, so the cell-limited figures at 1.8 mW carry
that error. Current density was not judged.
