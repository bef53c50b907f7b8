Design review
=============

The plan of the block was reviewed against the requirements before design
work started, by reviewers who had no part in it. Concrete cases were worked
through the plan, and only faults that could be shown were reported. A
second reading of the corrected plan found six more cases. The table below lists each
finding with its failing case, its severity, the fix that went into the
specification (or the reason for none) and the test or run that covers it.

The bench runs are named by their plusargs, and ``make model`` runs the
pipeline and message models described on the model page. None of these
has run yet, so every status reads "planned" until results exist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A copy of row X wins all 16 read ports in cycle c, but its data only
       reaches the write ports in c+2. A register write, fill beat or store
       outranks the copy there and takes banks 0 to 7, so half of the new
       row never gets the data and the moved workgroup later reads stale
       contents.
     - serious
     - A granted copy read reserves all 16 write ports in c+2. A register
       write that needs a port in that cycle waits one cycle.
     - ``test=review_pool``, ``make model``
     - planned
   * - R2
     - Entry 7 (row 120) has a miss outstanding when an allocation shrinks
       the cache and gives row 120 to a new slot. The fill lands afterwards
       and overwrites the new slot's registers.
     - serious
     - The allocator takes a cache row only when no miss is pending on its
       entry, and waits for that fill to land.
     - ``test=review_pool``
     - planned
   * - R3
     - Segments reach row 127, or a configure packet sets zero lines. A
       global load then misses with no entry to fill and blocks the in-order
       LSU for good.
     - serious
     - Row 127 stays with the cache, segments end at row 126, the line limit
       is at least one, and the lanes of each line retire when that line hits
       so that a load over two lines completes with one row.
     - ``test=review_pool``
     - planned
   * - R4
     - A read and a write of the same register row are accepted in one cycle
       and both granted, so a macro sees the same read and write address on
       one edge. Its views define no result for that.
     - serious
     - The macros are never asked to read and write one row on one edge. The
       younger access waits one cycle.
     - ``test=review_pool``, ``make model``
     - planned
   * - R5
     - Two reads in the same half plus a stride-one shared load need 24
       accesses to banks 0 to 7, so the required mix takes three cycles
       instead of two.
     - minor
     - The mix is read with its two reads in opposite halves. Two reads in
       one half are a bank conflict and cost a cycle.
     - ``test=workload``, ``test=conflict``
     - planned
   * - R6
     - A reset in mid-traffic with misses and fills in flight. L2 is not
       reset, so the two sides' credit counts disagree and the first miss
       after reset hangs.
     - serious
     - New output ``l2_link_up``. Both credit counts start at zero, L2 drops
       the block's misses and credits while the link is low, and each side
       grants its credits after the link is up.
     - ``test=review_link``, ``make model``
     - planned
   * - R7
     - ``rst_n`` is asserted while lines are valid. The enables of the tag and
       fill buffer clock gates come from logic that is itself in reset, so the
       valid bits keep their value and the first global load after reset hits
       stale data.
     - serious
     - Every clock gate is open while ``rst_n`` is low.
     - ``test=review_link``
     - planned
   * - R8
     - With the collectors saturating the register pipe, an LSU load and a
       copy both earn forced grants. The copy read, the LSU read and the
       copy's reserved write take three cycles in a row, and a conflict-free
       register read returns in cycle 8.
     - serious
     - Forced grants take at most two cycles in any eight from the register
       pipe, a copy's read and its reserved write counting as two. Case 6
       tightens this.
     - ``test=review_pool``, ``make model``
     - planned
   * - R9
     - Macro clock pins joined 30 to 50 ps ahead of their request registers
       make a spread of 120 ps against 80 ps. The offset is buffer delay, so
       at FF it falls to 17 to 29 ps, short of what the macro inputs need for
       hold.
     - serious
     - The macro clock pins are joined at the flops' mean arrival, one 70 ps
       spread covers all sinks, and hold at the macro inputs is closed with
       about three buffers for each request register bit.
     - clock report over all flops and the 32 macro clock pins in both modes,
       and the hold buffer report, from the first full pass through clock
       tree synthesis (not yet run)
     - planned
   * - R10
     - The LSU return crossbar (14 cells a bit), the write data crossbar (9
       cells a bit) and about 6,000 hold buffers put the block near 53,000
       cells with 64 tags, and the outline was sized from an area that
       already counted the tree and repairs.
     - serious
     - The budget counts these cells, ``TAG_ENTRIES`` is set to come nearest
       50,000 cells as placed, and the starting utilization is taken from the
       scan netlist's area.
     - cell count at the first synthesis and placement and the
       ``TAG_ENTRIES`` setting that follows, recorded in runs/ (not yet run)
     - planned
   * - R11
     - The port table put ``clk`` on the west edge and the floorplan put it
       at the middle of the south edge.
     - minor
     - ``clk`` is at the middle of the south edge.
     - floorplan check of pin sides, ``scripts/check_floorplan`` (not yet
       run)
     - planned
   * - case 1
     - Global stores have no path to L2, so their data never leaves the
       block.
     - serious
     - ``l2_req`` carries one store request for each active lane, in order
       with the misses.
     - ``test=review_link``
     - planned
   * - case 2
     - L2 throws away the fill credits that the block grants when the link
       starts, so the first miss hangs.
     - serious
     - ``l2_link_up`` rises first and the two ``l2_fill_credit`` pulses
       follow. L2 counts credits only while the link is up.
     - ``test=review_link``, ``make model``
     - planned
   * - case 3
     - A copy moves row 10 to row 8 with its read in cycle 0 and its write
       in cycle 2. A register write mapped in P1 in cycle 2 still gets row 10,
       is granted in cycle 3 and updates the abandoned row, and later reads of
       row 8 miss the write.
     - serious
     - In the cycle after the copy's write, a one-entry redirect sends
       accesses to the just-moved row to its new row. A write to the row
       granted in the cycle after the copy's read cancels the copy's write.
     - ``test=review_pool``, ``make model``
     - planned
   * - case 4
     - An invalidate arrives while a fill is in flight, and the fill later
       marks a stale line valid.
     - serious
     - An invalidate marks pending entries drop-on-fill, and their fills
       leave them invalid.
     - ``test=review_link``, ``make model``
     - planned
   * - case 5
     - A forced copy read of row X while register write B to row X waits in
       c, c+1 and c+2 costs the register pipe three cycles and breaks the
       seven-cycle read.
     - serious
     - A write to X granted in c+1 cancels the copy's write, so only the
       reservation in c+2 can cost a cycle.
     - ``test=review_pool``, ``make model``
     - planned
   * - case 6
     - The LSU and the copy starve at the same time. Granting each of them
       after four lost cycles, as the no-starvation rule asks, takes three
       cycles in eight from the register pipe, so the two rules cannot both
       hold.
     - serious
     - One rotating queue serves the forced grants, with at most one forced
       grant in any eight cycles.
     - ``test=review_pool``, ``make model``
     - planned

The specification also sets rules that no finding above covers: the
collector ports' ``ready`` falls ahead of stalls that it can foresee, a
copy's read counts against the forced-grant allowance even when it was not
forced, the allocator clears new segments to zero, a release waits for the
slot's accesses already in the pipe, and ``ren_in`` and ``wen_in`` are held
low during scan shift. These rules have not been reviewed yet and have no
test of their own.
