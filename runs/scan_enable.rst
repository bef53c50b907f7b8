scan_en buffer tree
===================

``scan_en`` drives the SE pin of every scan flop (10,134) and every clock
gate (the RTL's 79 and their copies), and one input of the bank enable
logic. Both sign-off modes hold it constant, so no check times it, but the
tester must wait for it to settle before and after each shift. In the
second pass the placement step's repair_design buffered it as a chain. It is
now built as a tree of its own ahead of repair.

The chain
---------

In the second pass's ``3_place.odb``, ``scan_en`` ran through 788 buffers
(600 ``BUFx16f_R``, 136 ``BUFx12f_R``, 52 ``BUFx6f_L``, 235.7 um2), up to 71
in series. Each buffer fed the next one and a dozen loads, so the last SE
pins saw the change 3.1 ns after the port::

    470.0  470.0 v input external delay
     38.7  508.7 v scan_en (in)
     60.4  569.1 v wire38309/Y (BUFx16f_ASAP7_75t_R)
     50.1  619.3 v load_slew38307/Y (BUFx16f_ASAP7_75t_R)
    ...
     43.3 3567.0 v load_slew38147/Y (BUFx16f_ASAP7_75t_R)
      2.3 3569.3 v u_tags.line[746]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

That pass's placement log shows repair_design adding 924 buffers in 55
nets, so 788 of them went to this one net.

The tree
--------

``flow/scan_tree.tcl`` is sourced at the end of ``flow/clock_gates.tcl``,
after the gate copies exist and before repair_design. It collects the loads
from the ``scan_en`` net and halves them across the wider side until each
cluster holds at most 48 loads within 40 um (width plus height). A
``BUFx12f_ASAP7_75t_L`` goes at each cluster's centre, and the same is done
with the buffers' inputs: up to 12 within 80 um, then 4 within 150 um, then
pairs until one buffer is left. A pair buffer stands halfway between its
cluster's centre and the corner of the cluster's box nearest the port. A
trunk with a repeater every 100 um joins the last buffer (the root) to the
port, and its first repeater stands at the port. A buffer whose centre lands
on a macro, its halo or a blockage is moved 1 um past the nearest clear
edge. Every tree net, the port's net and every tree buffer are then marked
dont_touch.

The sizes follow from the loads. At SS a ``BUFx12f`` (LVT) drives 46 fF
with a 54 ps slew and 92 fF with 103 ps. A leaf of 48 SE pins at 1.05 fF,
with its wire at 0.17 fF/um, comes to about 60 fF, and so do twelve leaf
inputs (2.3 fF each) within 80 um. Longer nets are slowed more by the
placement estimate's 32 ohm/um than by the cell, so the upper levels drive
few loads.

Other tops were tried on the same placement, some in full runs as below
and some timed right after the tree was built. Upper levels of 4, 8 or 12
loads without a span limit, or a repeater every 150 um, ended between 392
and 419 ps at SS, with slews of up to 301 ps at the upper buffers' inputs.
With every buffer at its cluster's centre, the tree that was kept gave
396 ps in a full run, because the trunk ran past the west half's buffer to a
root in the middle of the die and came back. Standing the pair buffers
towards the port took that to 379 ps, and the worst slew from 74 to 88 ps.

On the placement with the committed clock gates, the tree is, from the
port down:

=============== ======= ==================================
level           buffers loads each
=============== ======= ==================================
trunk           1       1 (the root, 86 um away)
7 (root)        1       2
6, 5, 4         2, 4, 8 2 (three level-4 buffers have 1)
3               13      2 to 4
2               37      1 to 10
1 (leaves)      295     1 to 42 (243 leaves with 40 or more)
=============== ======= ==================================

The log line::

    scan tree: 10663 loads (10662 SE pins), levels 1: 295 (1 to 42 loads), 2: 37 (1 to 10 loads),
    3: 13 (2 to 4 loads), 4: 8 (1 to 2 loads), 5: 4 (2 to 2 loads), 6: 2 (2 to 2 loads),
    7: 1 (2 to 2 loads), trunk of 1 over 85.7 um, 361 buffers, 6 of them moved off macros and blockages

A split by count alone leaves at least 24 loads in a leaf, so the 24 leaves
with fewer than 8 are loads that stand apart, where the 40 um limit cut a
cluster short.

How it was run
--------------

Each full run was one OpenROAD session (2 threads) on a copy of the second
pass's ``3_3_place_gp.odb`` with that build's flow variables. It ran ORFS's
resize step with a clock gate script and then ``flow/scan_tree.tcl`` as the
pre-resize hook and ``flow/place_repair.tcl`` after it, as the flow does,
and then ORFS's detailed placement step. Run A took ``flow/clock_gates.tcl``
as committed in d8af37c (449 copies, as in the second pass). Run B took the
newer one in the working tree at the time, not yet committed (730 copies of
``ICGx4_ASAP7_75t_SL`` within 16 um).

The tree's nets, each with its pins, cells and dont_touch mark, were
compared after the tree was built, after repair_design, after repair_timing
and after detailed placement. In run A::

    CHECK repair_design: 362 tree nets before, 362 after, 0 changed or gone, 0 changed or new
    CHECK repair_timing: 362 tree nets before, 362 after, 0 changed or gone, 0 changed or new
    CHECK detailed placement: 362 tree nets before, 362 after, 0 changed or gone, 0 changed or new
    CHECK legalization moved 361 tree buffers, median 0.82 um, largest 2.54 um

Run B read the same with 374 nets. ``check_placement`` passed after
detailed placement in both. In run A repair_design added 136 buffers in 54
nets (924 in 55 before), and setup repair did exactly what it did in the
second pass (2 buffers removed, 29 inserted, 255 cells resized, 5 cloned),
because it holds ``scan_en`` low.

A second session read the database that each run wrote after detailed
placement and timed ``scan_en`` with the placement stage's SDC, placement
parasitics from ``flow/setup.tcl`` and the flow's slow and fast Liberty. The
same timing ran on the second pass's ``3_place.odb`` for the chain. Latency
counts from the edge at the SDC's driving cell on the port (``BUFx2``) to
each SE pin, with the SDC's 5% derates. The earliest pin is from the early
analysis and the latest from the late one.

Before and after
----------------

============================ ============= ============== ==============
                             chain, second tree, run A    tree, run B
                             pass
============================ ============= ============== ==============
SE pins                      10,662        10,662         10,943
buffers                      788           361            373
buffers in series            71            8              8
buffer area (um2)            235.7         94.7           97.9
latency at SS (ps)           33 to 3,099   230 to 379     222 to 372
latency at FF (ps)           18 to 1,668   145 to 262     141 to 255
worst slew at SS (ps)        124.5         88.1           89.4
largest net load at SS (fF)  22.1          54.5           55.8
============================ ============= ============== ==============

In run A the latest pin is a write data register of bank 6, reached from
the port through the trunk repeater, the root (60 ps for the 86 um trunk),
the east half's buffer (68 ps), two pair levels, a level-3 buffer with 3
loads, a level-2 buffer with 10 and a leaf with 42 (67 ps). The worst slew
is at the east half's buffer input, the far end of the root's net, and the
largest load is a leaf net. At SS no tree net is over a limit of the
Liberty (320 ps, and 368.64 fF on a ``BUFx12f`` output), and the SDC sets no
fanout limit::

    Pin scan_en_tree_1_37/Y ^ (corner slow)
    max capacitance  368.64
    capacitance       54.50

Latency for integration
-----------------------

From a change of ``scan_en`` at the port to its arrival at the SE pins,
estimated on the placed block (runs A and B together, rounded outwards):

============================ ========== ==========
corner                       earliest   latest
============================ ========== ==========
SS (0.63 V, 100 C)           0.22 ns    0.38 ns
FF (0.77 V, 0 C)             0.14 ns    0.27 ns
============================ ========== ==========

The tester must therefore change ``scan_en`` at least 0.38 ns, plus the SE
pin's setup time, before the first shift edge and before the capture edge
that follows the last shift.

Failure checks
--------------

The script stops instead of building on a net that already has buffers. On
the second pass's ``3_place.odb`` it stopped with ``scan_en already feeds
wire38309 (BUFx16f_ASAP7_75t_R), expected its bare net``, and sourcing it a
second time on its own tree stopped at ``scan_en_trunk_0``. On run A's
database, the net comparison reported 2 nets changed when one tree buffer
was swapped to ``BUFx16f``, and ``check_placement`` stopped with DPL-0033
on a tree buffer moved off its site.

What was not checked
--------------------

The script is not yet sourced by ``flow/clock_gates.tcl``, and the flow
(whose placement stage key does not yet list the script) was not rerun with
it. The figures above are from placement estimates. The tree was not taken
through clock tree synthesis, routing or the sign-off electrical check, so
its routed slew and latency and its effect on congestion are not known. The
scan shift simulation was not rerun on a netlist with the tree.
