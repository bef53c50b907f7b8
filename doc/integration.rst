Integration notes
=================

``ulm`` is the unified local memory of one quarter of a compute unit. It
holds the registers, shared memory and L1 cache of 16 lanes in one pool of
16 SRAM macros, and it is delivered as a hard block in ASAP7, built flat,
with one clock. A compute unit places four of them, 64 in the whole GPU.
The port behaviour is in the interface specification, and the design behind
it is in the specification. This page is for the engineer who places the
block in the compute unit.

Unless a section says otherwise, every figure here comes from the tenth
pass (``6_final.odb``, sha256 72a0b4de1bab, runs/tenth_pass.rst), its
sign-off run and the views built from it. The sign-off command passes it
(``SIGNOFF PASS ulm``, 28 checks passed), with setup at SS met by 1.5 ps
and hold at FF by 8.1 ps. Release 1.1 (commit a5a2ad7) is this database:
``signoff run --release`` at that commit gives ``SIGNOFF PASS ulm`` with 29
checks passed.

Outline
-------

The outline is frozen. The block is a 2:1 rectangle with its origin at the
lower left corner and its long edges north and south.

=========== =====================================================
item        value
=========== =====================================================
die         253.260 um x 126.630 um
core        (1.080, 1.080) to (252.180, 125.550) um
pins        on all four edges, M4 to M7 (see `Pins`_)
supply pins VDD and VSS on M9 (see `Power`_)
=========== =====================================================

Two orientations are allowed, R0 and MX (mirrored about the x axis, which
swaps the north and south edges). Both keep the M9 supply straps where the
parent's grid expects them. MY and R180 reverse the order of the VDD and
VSS straps within each pitch, so they cannot meet a parent grid that also
serves R0 copies, and R90 and R270 would turn every routing layer against
its preferred direction. A mirrored copy must still land with its west and
east pins on the parent's M4 and M6 tracks. OpenROAD's ``place_macro`` puts
it there.

Pins
----

Every signal pin is one rectangle on the die edge, and the pins of each edge
alternate between two layers.

===== ===================================================== ====== ======
edge  interface                                             layers pins
===== ===================================================== ====== ======
north operand collectors (``oc_``)                          M5, M7 1,619
south load-store unit (``lsu_``), ``clk``                   M5, M7 1,574
west  dispatcher (``disp_``), ``rst_n``, ``scan_en``,       M4, M6 149
      ``scan_in``, ``scan_out``
east  L2 (``l2_``)                                          M4, M6 333
===== ===================================================== ====== ======

On the north edge the pins of lanes 2k and 2k+1 lie above macro pair k, in
lane order from west to east, with the narrow control pins in a window at
the middle (x = 122.7 to 130.5 um). The south edge is laid out the same way
for the LSU, with ``clk`` in the middle of its control window. The west edge
holds the dispatcher from the south up to about y = 70 um, then ``rst_n``,
``scan_en``, the 32 scan inputs and the 32 scan outputs. The east edge holds
the L2 pins beside the south band only, from y = 2.2 to 65.8 um.

The exact order is in ``doc/pin_order.txt``, which lists every signal pin of
each edge with its layer and the centre of its shape. North and south run
west to east, west and east run south to north. The collectors and the LSU
should keep the same lane order on their side of the edge, because each
lane pair's data stays inside the column of its macro pair. The file is
written from the database by ``make pin-order`` and names the database in
its first line.

Clock
-----

``clk`` enters on M7 at x = 126.608 um on the south edge. Inside, a tree of
SLVT buffers reaches 9,523 flops and the 32 macro clock pins. The table
gives the late rising arrival at those sinks, from ``make clock-report`` on
the tenth pass's database with the flow's SPEF.

====== ========= ========= ======= ======= ===================
corner earliest  mean      latest  skew    limit (insertion,
       (ps)      (ps)      (ps)    (ps)    skew)
====== ========= ========= ======= ======= ===================
SS     205.7     232.8     262.0   56.3    350 ps, 80 ps
FF     138.0     155.2     180.9   42.9    350 ps, 80 ps
====== ========= ========= ======= ======= ===================

Both corners meet the limits. The per-bank arrivals are in
``runs/clock_report``; the banks' clock pins lie within the flops' spread
(229.2 to 241.8 ps at SS). These are late arrivals with the 5% derate and the SDC's driver on ``clk``, so they
lie above the model's nominal figures below.

The Liberty model carries the clock latency inside its arcs. Every setup
and hold arc at an input and every clock-to-output arc counts from the
``clk`` pin, so the parent times the block as one sink at that pin and
needs no latency of its own for it. The model also lists the tree's
shortest and longest path as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``, and its header comment gives the mean
arrival at the registers.

====== ================ ======================= =======================
corner mean register     shortest tree path      longest tree path
       arrival (ps)      (ps, rise and fall)     (ps, rise and fall)
====== ================ ======================= =======================
SS     202.0            172.7, 184.6            235.7, 250.9
FF     137.5            119.5, 124.4            165.4, 175.5
====== ================ ======================= =======================

These model figures are nominal and taken from an ideal ``clk`` pin (see
`Liberty model`_). The parent's tree should deliver ``clk`` to the pin that
much earlier than to its own registers that exchange data with the block,
or count the difference in its budgets.

Port budgets
------------

The functional mode runs at 937 ps with 28 ps of setup and 8 ps of hold
uncertainty. Each interface may use the part of the cycle given below
outside the block. The budgets count from the block's registers, that is,
from the mean arrival of ``clk`` at them, and not from the ``clk`` pin.

=================== ====== ================= ====================
interface           edge   input delay (ps)  output delay (ps)
=================== ====== ================= ====================
``oc_``             north  375               375
``lsu_``            south  420               420
``disp_``           west   470               470
``l2_``             east   515               515
``rst_n``, scan     west   470               470 (``scan_out``)
=================== ====== ================= ====================

The minimum delay is 0 everywhere. At SS, for example, the registers see
``clk`` 202.0 ps after the pin in the model, so an ``oc_`` input launched
from the parent's edge must be at its pin by 202.0 + 375 = 577.0 ps after
that edge reaches the block's ``clk`` pin, and must not change before
202.0 ps. The tightest input in the tenth pass's sign-off run is
``lsu_req_valid``, which meets its 420 ps budget by 1.5 ps at SS. The
block's own constraints assume a ``BUFx2_ASAP7_75t_L`` driving every input
and 5 fF on every output.

In scan shift (``shift`` mode) the clock is 10 ns and every port has 2,000
ps outside the block.

Power
-----

The supply pins are on M9, 12 straps for each net, each 1.6 um wide and
running from y = 1.071 to 125.559 um.

===== ============================================
pin   straps, x from the block's west edge
===== ============================================
VSS   5.68 to 7.28 um, then every 21.6 um
VDD   9.28 to 10.88 um, then every 21.6 um
===== ============================================

The parent's M9 grid must run VDD and VSS straps of the same width at the
same 21.6 um pitch and land on these, in R0 and in MX alike. Inside the
block, an M8 mesh at the same pitch feeds straps on M5 to M7 and the rails
on M1 and M2.

The specification allows the block a static IR drop of 2% per rail (14 mV
at 0.7 V), measured from its own M9 pins. In a hierarchy the drops of the
levels add up, so the compute unit's grid up to these pins must fit its own
share on top of the block's. The sign-off run's IR check, fed at the 12 M9
pin shapes of each net with each bank at its own Liberty power on the
workload, reads 1.26% (8.81 mV) on VDD and 1.77% (12.4 mV) on VSS. The
project's own analysis (``make ir-check``) at the requirements' 1.8 mW a
bank, with the cells at the sign-off run's 37.2 mW, reads 1.56% (10.9 mV) on VDD and 1.59% (11.1 mV) on VSS. The
block takes 134.2 mW at TT on the sustained workload (sign-off power
check, ``test=workload``), about 190 mA at 0.7 V: 97.0 mW in the banks by
their Liberty and 37.2 mW in the cells.

Keep-outs and blockages
-----------------------

The LEF abstract obstructs M1 to M7 over the whole outline, since the
block's own signals use all of them. M8 is obstructed only at the block's
12 horizontal M8 straps, and M9 holds nothing but the supply pins, so the
parent may route over the block on M8 and M9 between them. The block's
cells end at the core, 1.08 um inside the outline, so parent cells may
abut it. The pins sit on the edge itself, so the parent must leave room to
reach them, above all in front of the north and south edges, where each
layer's pins stand about 0.22 um apart over 181 um.

Reset
-----

``rst_n`` is the compute unit's reset, synchronous and active low, and it
enters on the west edge. The block does not register it first, so it is
timed as a data input with the west edge's 470 ps. One cycle low is a full
reset, and reset ends at the first rising edge of ``clk`` that samples
``rst_n`` high. Outputs come from registers, so every ``ready``, every
response ``valid`` and ``l2_link_up`` are low from the first edge that
samples ``rst_n`` low until reset ends. In the cycle in which ``rst_n``
first falls a ``ready`` or ``valid`` may still be high, but no transfer
takes place, and such a response must be ignored.

The L2 is not reset with the block. While ``l2_link_up`` is low, L2 holds
both credit counts at zero, drops the block's outstanding misses and
ignores ``l2_fill_credit``. After reset the link rises, the block grants
its one fill credit, and L2 then grants up to four request credits. The
cycle-by-cycle sequence is in the interface specification (Reset, L2 link).

Scan
----

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on the
west edge. They were stitched after placement, so they exist only in the
layout netlist, and the RTL ties ``scan_out`` low. The tenth pass has
9,523 scan flops, none outside a chain, and each chain holds 297 or 298
flops (``make floorplan-check``). The shift simulation (``make scan-sim``)
shifts through all 32 chains of the final netlist and passes. ASAP7's scan flop has only an inverted output, so a
chain may invert its data. The test patterns must come from the netlist
view.

``scan_en`` is high during shift and low in functional operation. It opens
every clock gate, and it holds the macros' read and write enables low, so
a shift leaves the pool unchanged. It reaches the SE pins of the flops and
clock gates through a buffer tree of its own (leaves of at most 48 pins,
eight buffers in series from the port), which neither sign-off mode times,
since both hold ``scan_en`` constant. The tester must therefore let it
settle after each change before the next rising edge of ``clk``. The clock
report in shift mode measures the delay from the port.

The figures are from ``make clock-report`` on the tenth pass's database
with the flow's SPEF. The tree's nets are named ``<buffer>_net``, so no
name in ``ulm.v`` is both a cell and a net (a scan of the netlist's wire
and instance names found none). Release 1.0 named each net as its
buffer, and its ``ulm.v`` could not be read by tools that require
distinct names.

=============================================== ============== ==============
item                                            SS             FF
=============================================== ============== ==============
``scan_en`` to its latest SE pin (late)         373.9 ps       256.9 ps
``scan_en`` to its earliest SE pin (early)      240.9 ps       145.6 ps
time ``scan_en`` must stay stable after an edge to be measured to be measured
shift clock                                     10 ns          10 ns
=============================================== ============== ==============

A change of ``scan_en`` reaches all 10,157 SE pins within 0.4 ns at SS;
with the SE pin's setup time before the next edge it stays well inside a
10 ns shift cycle.

Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the routed
database (``VIEWS_ODB``, by default the flow's ``6_final.odb``) and the
sign-off run's parasitics (``VIEWS_SPEF_SS`` and ``VIEWS_SPEF_FF``), so it
runs after ``make signoff``. ``make views-check`` reads them back, and
``make views-check-fails`` shows that each check fails on a damaged copy.
``MANIFEST.txt`` in the same folder names the database and lists each
file's sha256.

======================== ================================================
file                     contents
======================== ================================================
``ulm.gds``              the flow's final GDS
``ulm.lef``              abstract with the outline, the signal pins,
                         obstructions by layer and VDD and VSS on M9
``ulm_SS.lib``,          timing model of the functional mode at each
``ulm_FF.lib``           corner, each written in a session with only that
                         corner's cells loaded
``ulm.v``                netlist without physical cells
``ulm_physical.v``       netlist with taps, fill and decap, and with the
                         supply connections
``ulm_SS.spef``,         parasitics of the sign-off run. On this kit both
``ulm_FF.spef``          come from one set of extraction rules and are the
                         same file
``ulm_func.sdc``,        the block's constraints of both modes. They source
``ulm_shift.sdc``        the sign-off tool's ``sdc.tcl`` for their port
                         budgets
``ulm_func_model.sdc``   the functional SDC without drivers and loads, from
                         which the models were written
``pin_order.txt``        the pin order, as in ``doc/pin_order.txt``
======================== ================================================

Liberty model
^^^^^^^^^^^^^

OpenROAD's ``write_timing_model`` wrote the models from the routed
database, with the sign-off parasitics of the corner and the built tree.
The SDC it reads has no ``set_driving_cell`` and no ``set_load``, because
the tool would count a driver on ``clk`` into every arc and a load on top of
the parent's. ``VDD`` and ``VSS`` appear as plain inputs without arcs.

Two things in the model are optimistic, and the parent must allow for them
or time the block's boundary flat.

- The arcs are nominal, since the tool leaves the derates out. A
  clock-to-output arc takes the parent's own cell derate like any cell,
  but the setup and hold arcs at the inputs do not, so the inputs read up
  to 5% of the block's data path and clock latency better than flat timing
  (44 ps of setup at SS on the collector inputs, second pass).
- Each output has one arc, from its slowest path, so hold at the parent's
  registers behind the block's outputs reads better than flat timing by
  the gap to the fastest path (18 ps at SS on the dispatcher outputs, second pass).

Checks
^^^^^^

========= ======================================= ============================
view      checked against                         result on the tenth pass
========= ======================================= ============================
LEF       read into a fresh database with the     pass: 3,675 signal pins,
          kit's technology LEF. Pins against the  VDD and VSS 12 shapes each
          netlist's ports (names, directions, on  on M9 only
          an edge), outline against the frozen
          die, obstructions on M1 to M7, supply
          pins on M9 only
Liberty   the model in a wrapper driven at the    pass at SS and FF: the
          port budgets, against flat OpenSTA      largest difference outside
          timing of ``ulm.v`` with the same SPEF  the allowance is 7.4 ps at
          and SDC, per interface and direction    SS and 6.0 ps at FF,
                                                  tolerance 12 ps
netlist   ``ulm.v`` is the flat netlist of the    read and linked.
          Liberty check and the LEF check's       ``ulm_physical.v`` is not
          reference                               read back
SPEF      read by the flat side of the Liberty    read
          check
SDC       ``ulm_func.sdc`` is read by both sides  ``ulm_shift.sdc`` is not
          of the Liberty check                    read back
GDS       not read back. Sign-off's DRC and LVS   nothing found by either
          judge the same file
========= ======================================= ============================

The Liberty check compares the worst setup and hold slack of each
interface's inputs and outputs. A view may read better than flat timing by
the derates it leaves out and, for hold at the outputs, by the gap between
the slowest and fastest path into the port. The check computes both from
the flat run's worst path, and it fails where the view reads worse than
flat timing, or better by more than that, by over 12 ps. The 12 ps come
from the model's ideal pins. At SS the clock root buffer runs 3.8 ps early
without the 20 ps of slew that a ``BUFx2`` gives ``clk``, a check behind a
data input moves by up to 7 ps (the scan flops' SI setup between 5 and
80 ps of slew), and an output loses its own wire to the pin, about 2.5 ps.
Any one check meets at most two of these, under 12 ps together. The
damaged copies are a LEF without the pin ``rst_n`` and the SS model
with its time unit changed from ps to ns, and each check fails on its copy.
