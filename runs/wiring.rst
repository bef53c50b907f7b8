Wiring probes after RTL freeze
==============================

The second pass left 57,552 global routing overflows at a 10% layer
adjustment and 300,039 violations after the first round of detailed
routing. Horizontal layers carried most of it (M2, M4 and M6). These probes
looked for the cause in the placement and judged each change by one global
route of ``3_place.odb`` with no congestion rounds (``make grt-probe``,
``flow/grt_probe.tcl``). Each probe is a full synthesis and placement of the
working tree named in its row, in a build folder of its own. The harsh
column is a second global route with 50% of M2, 30% of M3 and 10% of the
other layers taken off, which is closer to what detailed routing leaves
usable on M2.

======== ============================================= ========= ======== ========== ========= ======== ========
probe    change against the row above                  overflow  harsh    wirelength WNS       cells    flops
                                                       at 10%             (um)       3_place
                                                                                     (ps)
======== ============================================= ========= ======== ========== ========= ======== ========
second   second pass (flat return select, two fill     48,806    118,072  1,780,762  --        --       10,135
pass     lines, row at 81%)
A        fill buffer of one line, return select in     32,657    100,115  1,623,297  -18.8     86,673   9,092
         groups of two pairs
B        synthesis buffers removed at the floorplan    28,847    100,088  1,598,399  +0.1      86,166   9,092
C        row top at 85.5% of the core (was 81%)        18,189    90,113   1,610,344  -52.7     87,418   9,092
D        return select kept at each pair, tree of      20,566    99,012   1,662,784  -15.2     88,111   9,092
         neighbours (not kept)
E        as C, LSU lane pins along the whole south     20,568    --       1,645,321  -17.6     88,079   9,092
         edge (not kept)
third    as C, with the scan_en tree and gate copies   19,148    --       --         -49.8     86,998   9,091
pass     of at most 24 flops within 16 um (ICGx4
         SLVT)
F        as the third pass, row top at 87.5%           15,054    --       --         +0.1      --       9,091
S        as F, scan chains stitched after global       8,167     --       1,507,695  -59.7     --       9,091
         placement (runs/scan_order.rst)
======== ============================================= ========= ======== ========== ========= ======== ========

Cells count the placed database with taps (2,982), without the macros.

What the probes showed
----------------------

The cause was read from the placed databases, not from the router alone.
Summing each net's horizontal span by what drives it (with buffer trees
traced back to their root) gave 750,000 um on the second pass, of which
the LSU store data register (``u_lsu_seq.att_data``, 512 bits broadcast to
the 32 bank halves) took 172,000 um, the bank read data 55,000 um and the
return select's partial results 65,000 um. In the second pass the flat
32-to-1 select had pulled 6,700 cells of the LSU return path into the north
band over pairs 0 to 4, where the worst overflow was, and a read data bit
of bank 15 drove a buffer chain to the west end of the row (the 505 ps slew
at ``place35910/A`` in the sign-off run).

With the select in groups (A), the north band cleared, and the overflow
moved to the south band. Counting the nets that cross vertical cuts
through the placed database of C gave::

    cut x=  50.0  south  2868  row   393  north   541
    cut x=  90.0  south  3196  row   255  north   544
    cut x= 126.6  south  2901  row   165  north   453
    cut x= 165.0  south  2737  row   344  north   381
    cut x= 205.0  south  2052  row   408  north   277

against about 3,180 usable horizontal tracks across the south band and 810
across the north band (the specification's wiring budget). Moving the row
north (C) gave the south band 6.5 um more and took a third off the
overflow, and moving it to 87.5% (F) took off another fifth while the north
band stayed clear. A select kept at each pair (D) cost 4,700 cells in synthesis and
more wire, and spreading the LSU pins over the whole edge (E) lengthened
the return and store paths. Neither was kept.

The congestion picture of C (``runs/congestion_probe_c.png``, darkest
squares above 400 overflows in 6 um) shows what is left: the south band
under pairs 1 and 2 next to the LSU pins, where the lane address registers,
the lane compares and the store data broadcast meet, and the channels of
pairs 6 and 7 next to the fill path.

Not measured
------------

Detailed routing was not run on any probe, so how much overflow the router
can absorb on these layers is not known. The probes' placement timing is
without a clock tree.
