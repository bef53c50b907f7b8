Scan chains in netlist order
============================

The scan chains were meant to be stitched by location after a first
placement (``flow/scan_stitch.tcl``, hooked after the flow's placement
without pins). That placement never ran, because the pins are placed in the
floorplan and the step then skips itself::

    All pins are placed. Skipping global placement without IOs

So the hook found all 9,091 scan flops unplaced, at (0, 0), and the chains
followed the order of the database. Chains in that order link the bits of
one register (``att_data[0]`` to ``att_data[511]``, for instance) one after
another, and global placement then saw those links as real nets. On the
placed database of the third pass's rerun (commit bebf3ab) the nets into
the flops' SI pins came to 171,500 um of half-perimeter, 99,400 um of it
horizontal, and 2,567 of them were longer than 20 um.

Fix
---

The chains are now stitched in the hook after the flow's global placement
(``POST_GLOBAL_PLACE_TCL``), so global placement sees no chain at all and
the chains follow its locations. The stitch script stops with an error if
any scan flop is unplaced. On the probe below the SI nets came to
108,900 um (45,700 um horizontal), and 1,700 were still longer than 20 um.
Those are hops within a band of rows across a stretch without flops, which
the band order allows.

Probes
------

Each probe is a floorplan and placement of the working tree from the
synthesis of the third pass's rerun, judged by one global route of
``3_place.odb`` at a 10% layer adjustment with no rerouting rounds
(``make grt-probe``), 4 threads each.

======== =============================================== ========= ========== ==========
probe    change against F (row at 87.5%, runs/wiring.rst) overflow  wirelength placement
                                                                   (um)       WNS (ps)
======== =============================================== ========= ========== ==========
F        as the third pass                               15,054    --         +0.1
S        chains stitched after global placement          8,167     1,507,695  -59.7
W72      as S, the banks' request registers held in the  8,321     1,620,444  -22.2
         north band during global placement, row top
         at 72%
W78      as W72, row top at 78%                          13,265    1,694,155  -20.3
======== =============================================== ========= ========== ==========

By layer, S read 1,120 overflows on M2, 1,681 on M3, 1,862 on M4, 912 on
M5, 1,576 on M6 and 1,016 on M7. Its congestion report puts 5,740 of the
8,167 inside the bank row's height: horizontal overflow over the two end
banks, where M6 is the only horizontal layer and cells placed beside the
row's ends read the end pairs' data, and vertical overflow in the channels
of pairs 0, 1 and 6. Bank read data nets appear in most of the entries.

W72 and W78 tested the idea that the request registers (write data, rows,
enables; 82 flops a bank) belong north of the row, beside the banks' write
pins and the collectors' write data, so that the LSU's store data crosses
the row on the vertical layers. The south band cleared, but the crossings
piled up over the end banks and in the channels, and the total did not
improve. The registers stay where placement puts them.

The placement WNS of S is worse (-59.7 ps, at the enable of a clock gate
copy in the LSU sequencer, ``u_lsu_seq.u_access_gate.u_icg_45/ENA``) than
F's +0.1 ps. The tree step's repair works on it.

Rerouting rounds
----------------

The flow's global route had no rerouting rounds since the first pass, when
20 rounds at 25% did not clear 145,000 overflows (runs/congestion.rst).
On S's placement, the same route with up to 40 rounds at 10% ended after
four rounds with no overflow::

    M2              839000        511837           61.01%             0 /  0 /  0
    M4              825700        444206           53.80%             0 /  0 /  0
    M6              727345        356012           48.95%             0 /  0 /  0
    M7              718069         82263           11.46%             0 /  0 /  0
    Total          5072316       2302395           45.39%             0 /  0 /  0

with 1,523,526 um of wire, in 2 min 20 s. At a 20% adjustment it ended
clean after 13 rounds, with 1,619,953 um of wire and M2 at 65.8% of what
the adjustment leaves. The flow's global route now runs
up to 40 rounds and fails on any overflow left, and detailed routing runs
to its own end instead of stopping after round 0 (commit 2e9e331).

Not run
-------

The probes have no clock tree. Global routing with rounds was run on S's
placement only, at 10% and 20% (a route at 30% was stopped). The effect of
the tree and its hold buffers on the rounds is measured in the release
run.
