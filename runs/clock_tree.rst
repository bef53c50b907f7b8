Clock tree trials
=================

These runs decided how the tree is built. Each figure is the late rising
arrival at SS in mode ``func``, with the constraints' derates, from
``scripts/clock_report.tcl`` on the database right after the tree was built
and the banks were joined, with parasitics estimated from placement.

Gates as written
----------------

The first tree was built on the trial placement with the scan flops in
(RTL of 4a32128) and the RTL's 79 clock gates as synthesised. It missed
both limits, with 480.5 ps of insertion and 161.7 ps of spread at SS (307.4
and 122.7 ps at FF).

The tree builder puts every clock gate on a tree of its own (it calls them
macros) and builds a subtree below each gate. The two are balanced in steps
of a whole delay buffer. 8,703 of the 10,128 flops sit behind gates, some of
which drive 500 to 1,249 flops, and those flops arrived between 319 and
477 ps.

Gate copies
-----------

``flow/clock_gates.tcl`` splits every gate, by location, into copies of at
most 24 flops (79 gates became 528). On the same placement, with the same
LVT buffers::

    icg_clk       528 min  234.2 mean  295.8 max  337.6
    gated        8703 min  306.6 mean  361.7 max  404.2
    free         1425 min  332.0 mean  362.4 max  386.8
    insertion 404.2 ps (limit 350), skew 97.6 ps (limit 80)

The gated and free flops now had the same mean. Two causes of the
remaining insertion were read from the clock paths. The port's driver
carried the 62 um trunk to the first buffer at the core's centre, which
reached 89.6 ps at that buffer's output, and the register tree carried six
delay buffers in series (about 100 ps) to match the gates' side.

The same trial showed the reset path into the gates. With the copies added
after repair, ``rst_n`` reached 16 gate enables through one ``OR3x1`` with a
967 ps slew and missed setup by 594 ps. The gate copies sample their enable
about 65 ps ahead of their flops, and the gate's setup time is about 70 ps.
The gates now take a registered copy of ``rst_n`` (see the specification's
reset distribution).

Root buffer and SLVT buffers
----------------------------

The first full trial (working tree of 12:30, before commit 431be04) added a
``BUFx24`` beside the ``clk`` pin and built the tree from SLVT ``BUFx12f``::

    flop        10129      259.8      308.0      343.2       83.4
    bank           32      300.2      314.9      332.6       32.3
    insertion 343.2 ps (limit 350), skew 83.4 ps (limit 80)

The earliest sinks were whole gate copies: those of the collector port's
map and input registers (259.8 to 262.3 ps) and of the request crossbar's
write registers (267 to 280 ps).

Skew trim
---------

``flow/cts_repair.tcl`` now buffers sinks that lie more than 70 ps ahead of
the latest one. Tried on the first full trial's tree: buffering 22 leaf nets
gave 276.6 to 343.2 ps (66.6 ps), and buffering 11 whole gate copies ahead
of their clock pins, which also moves their enable checks later, gave 273.3
to 343.2 ps (69.9 ps).

A tree without subtrees below the gates
---------------------------------------

With ``-clk_nets`` naming only the root net, the builder leaves the gate
copies' nets alone and each copy drives its flops itself. Most sinks then
fell between 290 and 320 ps, but copies whose 19 flops lay apart reached
357 to 379 ps, and the trim, which measures against the latest sink, made
the spread worse (251 to 379 ps). This was not adopted.
