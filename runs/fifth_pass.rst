Fifth pass, the release run
===========================

The fifth pass is the release run: ``make signoff`` from a clean clone,
with an empty HOME and 14 threads (``THREADS=14 FLOW_THREADS=14``), begun
at commit dff939e. Its flow is the fourth pass's with one change: global
routing asks less of M2 (50% of its tracks held back) and M3 (30%) than
of the layers above (10%), because the fourth pass's detailed routing
began with 115,423 violations, most of them end-of-line keep-outs and
shorts on M2, and took 9 to 27 min a round. Synthesis, placement and the
tree are the fourth pass's, and their results are the same: 95,075 cells
after the tree, 11,756 hold buffers and setup -111.3 ps after the tree's
repair (1,702 endpoints, at the LSU access gate enable
``u_lsu_seq.u_access_gate.u_icg_45/ENA``).

The run went on in three steps, each in a clean clone, with the results of
the stages before it carried over (their keys hash the contents of their
inputs, and the commits between change only later stages):

1. dff939e: synthesis to detailed routing. The ECO stage then stopped at
   ``check_placement`` with 138 overlaps: cells that repair resized kept
   their lock.
2. 44e71b5 (the ECO unlocks new and changed cells and destroys their
   nets' wires): the ECO's repairs ran (setup -682.9 to -312.0 ps before
   legalization, 635 hold buffers), and its incremental global route of
   the 13,924 nets with destroyed wires ran single-threaded in maze
   routing for 1 h 38 min without ending. It was stopped.
3. 5c9716e with ``ULM_ECO_SKIP`` set (the reason: the incremental global
   route of the first ECO run had not ended after 50 min): the ECO stage
   passed the routed database on unrepaired, then the final stage, the GDS
   (6_final.gds), the whole sign-off run (17.5 min, 8 threads), the
   project's own checks and the views (8 threads).

The release's database is therefore the detailed router's, with no ECO.

Stage times: synthesis 3 min, floorplan 1 min, placement 10 min, tree
13.5 min, global routing 19.6 min.

Global routing
--------------

Global routing ended with no overflow in 19 min 37 s, with 1,774,915 um of
wire, 11% more than the fourth pass's 1,592,244 um at 10% on every layer::

    M2              472725        339043           71.72%             0 /  0 /  0
    M3              875379        574471           65.63%             0 /  0 /  0
    M4              825700        560329           67.86%             0 /  0 /  0
    M5              846151        443073           52.36%             0 /  0 /  0
    M6              727345        456551           62.77%             0 /  0 /  0
    M7              718069        260167           36.23%             0 /  0 /  0

There is no congestion picture: the congestion report of a route with no
overflow is empty.

The price is setup. With global-route parasitics and ``scan_en`` held low,
the worst setup slack is -493.0 ps (TNS -599 ns), against -147.1 ps
(TNS -122 ns) for a global route of the same tree database at 10% on every
layer with the same 40 rounds (1,599,048 um), run beside it as a probe.
The worst path is the same cone as the tree step's, the LSU grant from
``u_lsu_seq.att_banks[0]`` into the write data registers of bank 10, and
its long nets now detour. The first of them, ``net32096`` from the buffer
after ``att_banks[0]`` to the grant's first AND4, spans 89 um (half
perimeter) and its guides climb to M5 and M6 with about 130 um on each;
its stage delay went from 82 ps with placement parasitics to 224 ps. Five
such nets on the path add about 350 ps. Guides that hold back half of M2
push the rerouting rounds into detours of the nets that cross the most
congested stretch, and those are the grant's.

Three more global routes of the same tree database, each with up to 40
rounds, were run as probes beside the detailed route (scripts in the
session's scratch area, not in the repository; the worst slack is read
the same way, global-route parasitics and ``scan_en`` held low):

=============================================== ======== ========= ============
global route                                    overflow WNS (ps)  wirelength
=============================================== ======== ========= ============
10% on every layer                              0        -147.1    1,599,048 um
M2 50%, M3 30%, 10% above (this pass)           0        -493.0    1,774,915 um
the same, ``-critical_nets_percentage 10``      0        -419.8    1,783,127 um
the same, ``-resistance_aware``                 0        -88.4     1,754,751 um
=============================================== ======== ========= ============

With ``-resistance_aware`` the router weighs each net's resistance as it
reroutes, and the grant's nets no longer detour: the worst path is again
the LSU access gate enable (from ``u_lsu_seq.check_wg[1]``), 23 ps better
than the tree step's figure. Of the 30 worst endpoints, 22 are copies of
that gate, 6 are bank write row registers and 2 bank read row registers. This setting was
found after this pass's global route had ended, and is not in this pass.
Its detailed routing has not been run, so whether it keeps the router's
fast convergence is not known.

Detailed routing
----------------

Round 0 took 17 min and left 63,345 violations (fourth pass: 115,423 in
21 min)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   1026      0    944      0
    EOL                  0   3490      0    913      0   1055      0    165
    Metal Spacing      151   1390      0   3125      0   1828      0    229
    Recheck             17   4947      0   3514      0   1751      0    987
    Short                0   3873    186   1342     43   2857     88    866
    eolKeepOut           0  17434      0   2987      0   5040      0    965

The later rounds left 23,003, 24,359, 1,728, 251, 75, 10, 10 and 0
violations (rounds 1 to 8, 24 min down to under 1 min a round). Detailed
routing ended with no violation after 1 h 22 min, at a peak of 39 GB, with
1,536,010 um of wire and 1,580,306 vias. The fourth pass had 1,733
violations left after round 14 and about four hours.

This is the block's first routed database without a router violation.

Setup at the tree step
----------------------

The tree step's worst path (placement parasitics) is the LSU grant into
the enable of a copy of the LSU access gate::

    255.4   u_lsu_seq.att_banks[0]$_SDFFE_PN0P_/CLK
    324.9   QN, then a buffer and two AND4s: the LSU's banks against the
            register ports' asks
    688.1   OA31 ending the grant, three buffers
    956.3   load_access (AND2x6)
   1022.6   NAND2, then six long-wire buffers to 46 gate copies
   1176.2   u_lsu_seq.u_access_gate.u_icg_45/ENA
   1065.1   required (gate clocked at 195 ps, 44.6 ps setup, 28 ps
            uncertainty)
   -111.2   slack

Of its 920 ps from clock to enable, about 420 ps are buffers and wire
that carry the grant from the south band to the arbiter's inputs and back
along the south band to the gate copies. The write data registers of bank
15 miss by 99.1 ps on the same grant. The fixes at the cause are a grant
that does not cross the band twice in one cycle (the LSU's bank mask
registered beside the arbiter, or a free-bank mask registered a cycle
ahead), or an access register whose gate enable does not wait for the
grant. Neither was made in this pass.

Sign-off run
------------

``signoff run signoff/ulm.toml`` on the release database, with the
pending list as it stood before the run (excerpt of its summary)::

    PASS  lock, size, placement, design, macros, coverage, bench (15 of 15),
          mutants, exceptions, corners, constrained, sdc, goals
    FAIL  routing      6 of 7: nothing fails under the pending row ulm:routing
    FAIL  drc          3 of 4: nothing fails under the pending row ulm:drc
                       (68 of 338 windows; 61,154 markers in 16 rules that
                       stock blocks break too, not judged)
    FAIL  lvs          7 of 8: nothing fails under the pending row ulm:lvs
    OPEN  slack        setup/func/SS -682.92 ps, 3,332 of 21,165 endpoints;
                       TT -383.9 ps; FF -238.9 ps; hold/func/FF and
                       hold/shift/FF -13.3 ps, 82 endpoints (scan_in[17] to
                       u_alloc.seg_base[9] SI)
    OPEN  electrical   slew at 2,475 pins at SS (worst 1.185 ns), capacitance
                       at 11 pins (67.0 fF against 46.1 fF)
    OPEN  clocks       clock pin slew 68.8 ps at TT (limit 60) on one flop
    FAIL  grid         700 supply pins on no net: the 350 scan_en tree buffers
    FAIL  parasitics   350 nets with no parasitics: the scan_en tree's nets
    ERROR rtl, structure, crossings, equiv, power, gatesim (final netlist),
          ir: "Cannot add cell scan_en_tree_1_0 because a signal with the
          same name was already created"
    FAIL  record       figures differ from runs/signoff.csv (second pass)
    SIGNOFF FAIL ulm (not signed off): 13 passed

Routing, DRC and LVS have nothing left but their pending rows, which the
commit after the run removes: the router's route is clean in the sign-off
command's own checks.

The scan_en tree (``flow/scan_tree.tcl``) named each net as the buffer
that drives it, which a Verilog netlist cannot hold, so every check that
reads the final netlist stopped, and the SPEF's nets of those names did not
reach their loads. It also marked its buffers dont_touch before the flow's
later global connects, which then skipped their supply pins. A short
scratch script over the release database counts 350 nets named as a cell and 700
tree supply pins on no net. The fix (nets named ``<buffer>_net``, and a
global connect in the tree's own script before the marks, which fails on
any tree buffer left without a supply net) went in after the run, and
placement was rerun with it: the same script then counts none of either
(probe T, below).

Own checks
----------

``make signoff`` then ran the project's scripts on the release database:

====================== ======= ==================================================
check                  result  figure
====================== ======= ==================================================
floorplan-check        pass    frozen outline, scan flops on 32 chains
clock-report           fail    SS 309.6 ps insertion, 92.5 ps skew (limit 80);
                               FF 222.9 / 73.2 ps; both modes alike
hold-report            fail    FF func -11.1 ps; SS +10.4 ps; 11,756 hold buffers,
                               7.12% of 12,040.0 um2
ir-check               fail    1.8 mW a bank: VDD 1.55%, VSS 2.06% (limit 2%)
ir-check-fails         pass    the check fails on its damaged input
scan-sim, -fails       fail    the chain checker stops on
                               ``assign scan_out[10] = _003530_``, a form it does
                               not handle; no chain was simulated
xreset-sim, -fails     pass    four-state reset simulation
====================== ======= ==================================================

``scan_en`` reaches its 9,770 SE pins 163.3 to 197.5 ps after the port at
SS and 94.0 to 112.0 ps at FF (late arrivals, ``make clock-report``).

Views
-----

``make views`` built every view from the release database. ``make
views-check``: the LEF check passes (3,675 signal pins against 3,675 port
bits, VDD and VSS on M9 with 12 shapes each). The Liberty check fails at
both corners on the scan outputs' setup, which the model gives 20.1 ps
(SS) and 17.5 ps (FF) later than flat timing, against a tolerance of
12 ps; every other group is within it. ``make views-check-fails`` passes
(each check fails on its damaged copy). ``make pin-order`` rewrote
``doc/pin_order.txt``.

The layout picture ``runs/ulm_route.png`` is the release GDS
(``make route-picture``, scaled to 1000 x 500 pixels).

Probe T: the scan_en tree fix
-----------------------------

``make place`` (8 threads) on the working tree with the tree fix, from the
release run's floorplan. The tree is built as before (9,771 loads, 350
buffers), the tree's own supply check passes, and the name script reads
0 nets named as a cell and 0 tree supply pins on no net. The name
script is a scratch script of this pass, not in the repository.

What follows
------------

- Global routing with ``-resistance_aware`` (global-route estimate
  -88.4 ps against -493.0 ps) keeps the grant's nets short; its detailed
  routing has to show whether it keeps the router's convergence.
- The ECO's incremental global route must end: run it with the route
  stage's layer adjustments and rounds, or route the changed nets in a
  full global route.
- Setup at its cause: the LSU grant crosses the south band twice in one
  cycle (see above).
- The release netlist must compile: the scan_en tree fix is in the flow
  since 8af2217.

Scan shift on the release netlist
---------------------------------

After the run, the chain checker (``scripts/check_scan.py``) was taught to
read an ``assign`` that gives one net another's value, and to stop on any
other form (seen on ``assign b = a & a``). On the release netlist its walk
then finds 32 chains and 9,091 scan flops (longest 285), and Icarus stops
on the scan_en tree's names. A copy of the netlist with the tree's nets
renamed (``_net`` appended, by sed, in the session's scratch area) passes
``make scan-sim SCAN_NETLIST=<copy>``: 413 shift cycles, every chain's
delay and parity as walked, every flop on one chain. ``make
scan-sim-fails`` on the same copy fails as it must (chain 0 run into
chain 1).
