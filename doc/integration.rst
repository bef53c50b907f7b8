Integration notes
=================

``ulm`` is the unified local memory of one quarter of a compute unit. It
holds the registers, shared memory and L1 cache of 16 lanes in one pool of
16 SRAM macros, and it is delivered as a hard block in ASAP7, built flat,
with one clock. A compute unit places four of them. The port behaviour is in
the interface specification, and the design behind it is in the
specification.

Outline
-------

The block is a 2:1 rectangle with its long edges north and south. The
routed database of the second pass (RTL of commit 3af43b2) gives the
figures below. The flow still derives the outline from the synthesized
area at 48% starting utilization, so a later RTL change can move it by a
fraction of a micron. The LEF abstract will give the final size.

=========== ===========================
item        second pass
=========== ===========================
die         253.260 um x 126.630 um
core        251.100 um x 124.470 um
macro row   y = 66.96 um to 100.56 um
=========== ===========================

Pins
----

===== ===================================== ========== =================================
edge  interface                             layers     order (planned)
===== ===================================== ========== =================================
north operand collectors (``oc_``)          M5, M7     west to east, lanes 2k and 2k+1
                                                       above macro pair k (k = 0 to 7),
                                                       narrow control pins in the
                                                       middle
south load-store unit (``lsu_``), ``clk``   M5, M7     west to east, lanes 2k and 2k+1
                                                       under macro pair k, ``clk`` and
                                                       the narrow LSU pins in the middle
west  dispatcher (``disp_``), ``rst_n``,    M4, M6     spread over the edge from south
      ``scan_en``, ``scan_in``,                        to north, dispatcher pins first
      ``scan_out``                                     (next to the allocator), then
                                                       reset and scan
east  L2 (``l2_``)                          M4, M6     beside the south band, next to
                                                       the tags and fill path
===== ===================================== ========== =================================

A lane group on the north edge holds that lane pair's bits of
``oc_rdata0_data``, ``oc_rdata1_data``, ``oc_wr_data`` and ``oc_wr_mask``.
On the south edge it holds the pair's bits of ``lsu_req_addr``,
``lsu_req_data`` and ``lsu_resp_data``. The collectors should keep the same
lane order above the block, because the register return path of each lane
pair stays inside the column of its macro pair. The exact order of each
edge is written by the flow once the pins are placed (see `Hand-off views`_).

Clock and reset
---------------

``clk`` enters at the middle of the south edge. The block's clock tree aims
at 320 ps of insertion delay and a 70 ps spread over all its flops and macro
clock pins, within the specification's 350 ps and 80 ps. The Liberty model
carries the resulting clock latency at each port, so the compute unit's tree
can treat the block as one sink with a known delay.

``rst_n`` is synchronous and active low, and it is the compute unit's reset,
shared with the collectors, the LSU and the dispatcher. The block does not
register it first, so it is timed as a data input with the west edge's
input delay of 470 ps. Every clock gate inside the block is open while
``rst_n`` is low, and one cycle low is a full reset. The ``ready`` and
response ``valid`` outputs are registers, so they fall one edge after
``rst_n`` is first sampled low.

L2 link bring-up
----------------

The L2 is not reset with the block. It must watch ``l2_link_up``. While the
link is low, L2 holds both credit counts at zero, drops the block's
outstanding misses and ignores ``l2_fill_credit``. After reset the link
rises, the block grants its two fill credits, and L2 then grants up to four
request credits. L2 must perform the block's requests (misses and stores) in
the order it receives them. The cycle-by-cycle sequence is in the interface
specification (L2 link).

Scan and modes
--------------

The block has two modes, ``func`` at 937 ps and ``shift`` at 10 ns (scan
shift at 100 MHz). ``scan_en`` must be low in functional operation and high
during shift, and it opens every clock gate. The 32 chains run from
``scan_in[i]`` to ``scan_out[i]`` on the west edge. They exist only in the
layout netlist, because they are stitched after placement. In the RTL,
``scan_out`` is tied low. The macros are not on the chains, and their read
and write enables are held low while ``scan_en`` is high.

Hand-off views
--------------

The Makefile will build the following views from the routed block.

=================== ==============================================================
view                contents
=================== ==============================================================
GDS                 the full layout of the block
LEF abstract        outline, pins with their layers, routing obstructions up to
                    M7, supply pins on M9
Liberty model       port timing at SS and FF for both modes, with the clock
                    latency at every port
netlist             Verilog of the routed block, with scan chains and hold
                    buffers
SPEF                parasitics of the routed block
SDC                 the block's constraints for ``func`` and ``shift``
pin order           one list for each edge, west to east or south to north
=================== ==============================================================

Power
-----

The supply pins (``VDD`` and ``VSS``) are on M9. Inside the block, an M8
and M9 mesh feeds straps on M5 to M7 and the rails on M1 and M2, and M8 and
M9 carry no signals. The block keeps its static IR drop within the
specification's 2% per rail, measured from its own M9 pins. The drop of the
compute unit's grid up to those pins adds to it, so the compute unit must
budget its share on top. The block draws about 100 mA at 0.7 V under the
sustained workload. This is an estimate, and 28.8 mW of its 69 mW is the
macros.

Not yet available
-----------------

None of the views above exists yet. The block has been synthesized and
placed on a trial outline only. Scan insertion, the clock tree, routing and
sign-off have not been run, so the outline is not frozen, and the pin
positions, the current and every timing figure here are estimates. The macros' Liberty is typical-only, so the macro paths in
the block's Liberty model will remain estimates even after sign-off.
