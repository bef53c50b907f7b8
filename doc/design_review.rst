Design review
=============

The plan of the block was reviewed against the requirements before design
work started, by reviewers who had no part in it. Concrete cases were worked
through the plan, and only faults that could be shown were reported. A
second reading of the corrected plan found six more cases. After RTL freeze
the plan changed (a fill buffer of one line, the LSU return select built in
the order of the bank row, a wiring budget and the frozen outline), and a
reviewer who had no part in it read the changed plan against the
requirements. Its findings are rows C1 to C9. Rows L1 to L6 are findings
of the layout passes that changed the plan. The table below lists each
finding with its failing case, its severity, the fix that went into the
specification (or the reason for none) and the test or run that covers it.

The bench runs are named by their plusargs, and ``make model`` runs the
pipeline and message models described on the model page. The status gives
the result of the run that last decided it. Rows that name commit 4a32128
or 3ae8689 still hold: all twelve bench runs pass in ``make test`` on the
RTL of commit 3af43b2, and in the whole sign-off run of the second pass. The model results are from
the last ``make model``, in which both models pass with F1 to F5 applied
and every restored rule fails as expected. Rows F1 to F5 are the findings
of the models themselves.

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
     - review_pool passes on 4a32128, model passes
   * - R2
     - Entry 7 (row 120) has a miss outstanding when an allocation shrinks
       the cache and gives row 120 to a new slot. The fill lands afterwards
       and overwrites the new slot's registers.
     - serious
     - The allocator takes a cache row only when no miss is pending on its
       entry, and waits for that fill to land.
     - ``test=review_pool``
     - review_pool passes on 4a32128
   * - R3
     - Segments reach row 127, or a configure packet sets zero lines. A
       global load then misses with no entry to fill and blocks the in-order
       LSU for good.
     - serious
     - Row 127 stays with the cache, segments end at row 126, the line limit
       is at least one, and the lanes of each line retire when that line hits
       so that a load over two lines completes with one row.
     - ``test=review_pool``
     - review_pool passes on 4a32128
   * - R4
     - A read and a write of the same register row are accepted in one cycle
       and both granted, so a macro sees the same read and write address on
       one edge. Its views define no result for that.
     - serious
     - The macros are never asked to read and write one row on one edge. The
       younger access waits one cycle.
     - ``test=review_pool``, ``make model``
     - review_pool passes on 4a32128, model passes
   * - R5
     - Two reads in the same half plus a stride-one shared load need 24
       accesses to banks 0 to 7, so the required mix takes three cycles
       instead of two.
     - minor
     - The mix is read with its two reads in opposite halves. Two reads in
       one half are a bank conflict and cost a cycle.
     - ``test=workload``, ``test=conflict``
     - both pass on 4a32128, ``bench_cycles_per_mix`` 2.00
   * - R6
     - A reset in mid-traffic with misses and fills in flight. L2 is not
       reset, so the two sides' credit counts disagree and the first miss
       after reset hangs.
     - serious
     - New output ``l2_link_up``. Both credit counts start at zero, L2 drops
       the block's misses and credits while the link is low, and each side
       grants its credits after the link is up.
     - ``test=review_link``, ``make model``
     - review_link passes on 4a32128, model passes
   * - R7
     - ``rst_n`` is asserted while lines are valid. The enables of the tag and
       fill buffer clock gates come from logic that is itself in reset, so the
       valid bits keep their value and the first global load after reset hits
       stale data.
     - serious
     - The valid bits and every other flop with a reset run on the free
       clock, and no flop behind a clock gate has a reset. Each gate is also
       held open from the second cycle of reset by a registered copy of
       ``rst_n``, because ``rst_n`` itself arrives too late in the cycle to
       reach the gates' enables, which are sampled ahead of the flops' edge.
     - ``test=review_link``, ``test=reset``
     - both pass on 4a32128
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
     - review_pool passes on 4a32128, model passes. Worst conflict-free read latency over all bench runs is 7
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
       and the hold buffer report, after clock tree synthesis
     - open. Clock report on the second pass's routed database (extracted
       parasitics): 115.0 ps of spread and 393.8 ps of insertion at SS,
       100.9 ps and 286.6 ps at FF, over all flops and bank pins in both
       modes. The banks lie from 278.9 to 364.1 ps at SS and the flops from
       291.3 to 393.8 ps. Hold misses by 5.0 ps at FF on scan inputs, with
       7,902 buffers, 4.47% of cell area (runs/second_pass.rst)
   * - R10
     - The LSU return crossbar (14 cells a bit), the write data crossbar (9
       cells a bit) and about 6,000 hold buffers put the block near 53,000
       cells with 64 tags, and the outline was sized from an area that
       already counted the tree and repairs.
     - serious
     - The budget counts these cells, ``TAG_ENTRIES`` is set to come nearest
       50,000 cells as placed, and the starting utilization is taken from the
       scan netlist's area.
     - cell count of the trial placement (``make place``), then of the
       routed block
     - open. ``TAG_ENTRIES`` is 32. The second pass's routed database has
       96,174 cells, far above 50,000 (runs/second_pass.rst)
   * - R11
     - The port table put ``clk`` on the west edge and the floorplan put it
       at the middle of the south edge.
     - minor
     - ``clk`` is at the middle of the south edge.
     - ``make floorplan-check``
     - passes on the placed trial database
   * - case 1
     - Global stores have no path to L2, so their data never leaves the
       block.
     - serious
     - ``l2_req`` carries one store request for each active lane, in order
       with the misses.
     - ``test=review_link``
     - review_link passes on 4a32128
   * - case 2
     - L2 throws away the fill credits that the block grants when the link
       starts, so the first miss hangs.
     - serious
     - ``l2_link_up`` rises first and the two ``l2_fill_credit`` pulses
       follow. L2 counts credits only while the link is up.
     - ``test=review_link``, ``make model``
     - review_link passes on 4a32128, model passes
   * - case 3
     - A copy moves row 10 to row 8 with its read in cycle 0 and its write
       in cycle 2. A register write mapped in P1 in cycle 2 still gets row 10,
       is granted in cycle 3 and updates the abandoned row, and later reads of
       row 8 miss the write.
     - serious
     - Rows are formed in P2 from the registered segment and offset, so
       every attempt uses the current moved count. The redirect register of
       the earlier fix is not needed and does not exist. A write to the row
       granted in the cycle after the copy's read is merged into the copy
       (F3).
     - ``test=review_pool``, ``make model``
     - review_pool passes on 4a32128. The model checks the redirect, not the P2 mapping of the RTL
   * - case 4
     - An invalidate arrives while a fill is in flight, and the fill later
       marks a stale line valid.
     - serious
     - An invalidate marks pending entries drop-on-fill, and their fills
       leave them invalid.
     - ``test=review_link``, ``make model``
     - review_link passes on 4a32128, model passes
   * - case 5
     - A forced copy read of row X while register write B to row X waits in
       c, c+1 and c+2 costs the register pipe three cycles and breaks the
       seven-cycle read.
     - serious
     - Writes to X wait in the forced read's cycle (F2), and a write to X
       granted in c+1 is merged into the copy's write (F3), so only the
       reservation in c+2 can cost a cycle.
     - ``test=review_pool``, ``make model``
     - review_pool passes on 4a32128. Superseded by F2 and F3
   * - case 6
     - The LSU and the copy starve at the same time. Granting each of them
       after four lost cycles, as the no-starvation rule asks, takes three
       cycles in eight from the register pipe, so the two rules cannot both
       hold.
     - serious
     - One rotating queue serves the forced grants, with at most one forced
       grant in any eight cycles.
     - ``test=review_pool``, ``make model``
     - review_pool passes on 4a32128, model passes
   * - F1
     - An entry with a same-half pair and a write to its port 1 register
       waits behind another such entry. ``ready`` is high again, a
       conflict-free read accepted behind them loses two cycles to their own
       work, and a forced copy read pushes it to cycle 8.
     - serious
     - ``ready`` counts the cycles that older entries still need for their
       own conflicts.
     - ``make model`` (``READY_COUNTS_OWN_CYCLES``), ``test=model_pipeline``
       (``model_ready_own_cycles``)
     - in the RTL (``ulm_oc_port``), model passes. The bench test passes on
       3ae8689, without a forced copy next to the late read
   * - F2
     - A forced copy read of row X meets an unforced LSU store to row X in
       the same cycle, the same-row rule refuses the copy and the forced
       grant is lost.
     - serious
     - Writes to the moving segment wait in the cycle of a forced copy
       read.
     - ``make model`` (``FORCED_COPY_HOLDS_ROW``), ``test=model_pipeline``
       (``model_forced_copy_store``)
     - in the RTL (``ulm_arbiter``, whole segment), model passes. The bench
       test fails on 3ae8689 through F3
   * - F3
     - A write to row X every eight cycles, granted in c+1 of each forced
       copy, cancels every attempt, so compaction and an allocation waiting
       for it never end.
     - serious
     - No cancel. The write granted in c+1 is merged into the copy's write
       data in c+2.
     - ``make model`` (``MERGE_WRITE_INTO_COPY``), ``test=model_pipeline``
       (``model_forced_copy_store``, ``model_copy_write_c1``)
     - in the RTL (``ulm_arbiter``, ``ulm_req_xbar``), model passes.
       ``model_forced_copy_store`` failed before the merge, in two of its 16
       shifts, with the allocate still waiting after 200 cycles
   * - F4
     - An allocation checks its row for a pending fill while a miss picks
       that entry on the same edge with the old active count, and the fill
       lands in the new segment.
     - serious
     - No miss may pick a taken entry once the allocation is taken up, and
       pending fills are checked from the next cycle on.
     - ``make model`` (``SHRINK_LOWERS_FIRST``), ``test=model_cache``
       (``model_alloc_victim_race``)
     - closed in the RTL by a cache hold that stops all misses before the
       check (``ulm_alloc``), not by the model's lowered count. The model
       has not been run with the hold. The bench test passes on 3ae8689
   * - F5
     - An invalidate that completes only when no entry is valid waits for
       ever once a load refills a line after the clear and the LSU goes
       quiet.
     - serious
     - The invalidate completes in the cycle after its clear, and a fill
       finishing on that edge is cleared too.
     - ``make model`` (``INVALIDATE_COMPLETES_AT_ONCE``), ``test=model_cache``
       (``model_invalidate_refill``)
     - in the RTL (``ulm_alloc``, ``ulm_tags``), model passes. The bench test
       passes on 3ae8689
   * - C1
     - The specification's L2 link restart still granted two fill credits
       while the interface grants one. L2 built from it sends a second line
       into the one-line buffer while a drop-on-fill line is still there.
     - serious
     - One fill credit throughout, and the testbench fails a second credit
       pulse before a line has been sent whole.
     - every bench run (reset check and L2 model), ``make model``
     - passes (12 of 12 runs)
   * - C2
     - The reason given for one fill line (a second miss after an invalidate
       or a shrink) cannot happen: every wait rule lets at most one miss be
       outstanding.
     - minor
     - The specification states the rule that at most one miss is
       outstanding and that the next is sent only after the previous fill
       has been written.
     - ``make model`` (invariant ``at most one line in the fill buffer``)
     - model passes with one line
   * - C3
     - A fill beat or request credit in the cycle after ``rst_n`` is first
       sampled low (one-cycle reset) was taken in by the interface's wording,
       which ignored them only while ``rst_n`` is low.
     - medium
     - Both are ignored in every cycle in which ``l2_link_up`` is low, which
       the RTL already did. The interface says so.
     - ``test=review_link`` drives a fill beat and a request credit in the
       cycle after a one-cycle ``rst_n`` pulse is sampled low, and checks
       from the ports that neither is taken in
     - pass; fails on RTL that counts the credit or takes the beat while
       the link is down
   * - C4
     - The Reset section said the gate enable takes the inverted ``rst_n``
       directly, and Reset distribution said it takes a registered copy.
     - minor
     - The registered copy throughout. All control state is in ungated
       flops with a synchronous reset.
     - ``make xreset-sim``, ``test=reset``
     - text fixed
   * - C5
     - The P4 path budget was not updated for the extra logic level of the
       row-ordered select and a 230 um worst route (bank 15 to lane 0).
     - minor
     - 651 ps of 909 ps at SS, with about 260 ps of margin.
     - setup at SS in the sign-off run
     - text fixed; timing in the next full run
   * - C6
     - The wiring budget left out the line pick and L2 store request selects
       (55 bits of every lane to the east end), and assumed LSU pins under
       their pairs without saying so.
     - medium
     - Both are in the budget (about 2,180 of 2,900 tracks at the middle),
       and the specification places the LSU pins of lanes 2k and 2k+1 under
       pair k, as ``flow/pins.tcl`` does.
     - global route of ``3_place`` (runs records)
     - text fixed
   * - C7
     - The usable tracks over the macros ignored the power grid's own share.
     - minor
     - About 3,400 over the macros and 6,100 along each edge.
     - global route of ``3_place``
     - text fixed
   * - C8
     - Figures left from the trial outline (north band, side margins, pins,
       insertion delay, the flop table's two fill lines).
     - minor
     - Redone for the frozen outline.
     - ``make floorplan-check``
     - text fixed
   * - C9
     - The specification did not say how the floorplan check treats the
       starting utilization once the outline is frozen.
     - minor
     - The check holds the die and core to the frozen numbers and reports
       the starting utilization without judging it (46.63% with one fill
       line).
     - ``make floorplan-check``
     - passes on the placed database
   * - L1
     - The second pass's global route left 57,552 overflows at a 10% layer
       adjustment, mostly on horizontal layers in the north band over pairs
       0 to 4. The flat 32-to-1 LSU select let synthesis group words of
       banks across the whole row, which pulled 6,700 of its cells into the
       north band.
     - serious
     - A wiring budget across three cuts; the LSU select built in groups of
       two neighbouring pairs with kept nets; the bank row moved from 81%
       to 87.5% of the core.
     - ``make grt-probe`` on ``3_place`` (runs/wiring.rst)
     - open: global route clean after the tree in the fourth pass;
       detailed routing at 1,733 violations after round 14, not finished
   * - L2
     - The block had 96,174 cells against about 50,000 planned, and the
       estimate had never been compared unit by unit.
     - serious
     - One fill line (1,043 flops less); synthesis buffers removed at the
       floorplan; the specification's size corrected to the units' own
       count (about 94,000 as routed) with its derivation.
     - ``scripts/unit_cells.sh``, cell count of each pass
     - the plan now follows the design; the requirements' 50,000 is missed
   * - L3
     - The clock tree missed 350 ps and 80 ps (393.8 and 115.0 ps at SS after
       extraction): leaf nets up to 60 um wide, gated branches balanced
       coarsely, banks joined on an estimate.
     - serious
     - Gate copies as leaves within 16 um, six regional trees, bank buffers
       built into the tree, clock wires estimated on M4.
     - ``make clock-report``
     - 260.1 ps and 46.7 ps at SS on the tree step's estimates; routed
       figures to come
   * - L4
     - Each bank drew its current through the one or two M5 straps that
       cross it, and the drop reached 7.8%.
     - serious
     - A macro grid over each bank (M5 every 2.7 um, M6 every 8 um, one M7
       pair) and M8 at half the M9 pitch.
     - the project's IR analysis and the sign-off ir check
     - open
   * - L5
     - ``scan_en`` reached its last pin through a chain of 71 buffers
       (3.1 ns at SS), which no mode times.
     - medium
     - A designed buffer tree, with its latency in the integration notes.
     - runs/scan_enable.rst
     - 0.23 to 0.38 ns at SS on placement estimates
   * - L6
     - The scan chains ran in netlist order. The hook that stitched them
       came after a placement step that skips itself when the pins are
       placed, so every flop was still unplaced, and global placement then
       pulled the bits of each register together along its chain.
     - serious
     - Chains stitched after global placement, and the stitch stops on an
       unplaced flop; global routing with rerouting rounds, failing on any
       overflow left.
     - ``make grt-probe`` on ``3_place`` and the release run's global
       route (runs/scan_order.rst)
     - 15,054 to 8,167 overflows at 10% with no rounds, none after four
       rounds, on the placement
   * - L7
     - The release run's worst setup paths at SS (-682.9 ps, 3,332
       endpoints) ran from the LSU's attempt banks through its grant into
       all 1,024 write data selects of the request crossbar: the grant, the
       last to form, was folded into every data bit's AND-OR.
     - serious
     - The LSU is the default source of each bank's write row, half mask
       and data and of its read row; its grant reaches only the enables.
       The sources are one-hot, so the function is unchanged.
     - bench; setup at SS in the sixth pass's sign-off run
       (runs/sixth_pass.rst)
     - the bench passes; setup at SS -125.1 ps (1,620 endpoints) without
       the ECO, no write data select among the misses; the worst paths
       are now the LSU return and the LSU gates' enables (open)
   * - L8
     - The sixth pass's worst setup paths at SS: the LSU return's word
       select decode, from the 5-bit word registers through three long
       wires to the selects beside the banks (-125.1 ps on the route), and
       the LSU access and store data gates' enables behind the sequencer's
       next-state logic and limit checks (-92.8 ps at the tree step).
     - serious
     - The word selects are decoded in P3 and registered one-hot (512
       flops). The access fields load whenever the access register is free
       and a request is at the head; every cycle that loads an access opens
       the gate (RTL assertion), and in the others the register is empty in
       the next cycle.
     - bench; the same bench with the gate opened on ``head_valid`` alone;
       setup at SS in the seventh pass (runs/seventh_pass.rst)
     - the bench passes 15 of 15, and fails 8 of 15 with the bad enable;
       in the seventh pass the response registers have +114.8 ps at SS
       and the access gates' enables -4.2 ps (OpenSTA on the sign-off
       run's parasitics), against -125.1 ps (6a) and -95.1 ps (6c) before;
       setup at SS
       -77.0 ps, now on the LSU address inputs (open)

The counterexamples of F1 to F5 are directed tests of the testbench in
``test=model_pipeline`` and ``test=model_cache``. The model page describes
them, with the details the testbench had to settle and their results on the
RTL of commit 3ae8689.

The specification also sets rules that no finding above covers. The
bench passes with each of them, but that shows less than it seems.

- A release completes after the accesses accepted up to its cycle have been
  granted. The grant of the last such access is then at least a cycle old,
  and its read data or LSU response leaves three cycles after the grant, so
  the testbench now fails any of them that comes more than two cycles after
  the release's completion. ``test=review_pool`` also accepts a release in
  the same cycle as an entry of its slot that needs three cycles in P2 (a
  same-half pair and a write of the register of port 1). With
  ``u_oc_port.old_epoch_busy`` stuck at 0 the release completes three
  cycles after acceptance, before the read of port 1 is granted, and the
  run fails.
- New segments are cleared one row per cycle when nothing else writes.
  ``u_arbiter.lsu_writes_ask`` only gates the clear writes and the copy's
  priority read, and stuck at 1 it leaves the clear writes to forced grants,
  about one row in eight cycles. ``test=compaction`` now times an
  allocation of 8 rows and one of 40 rows in an idle block and needs the
  second to take 32 cycles more, within one. The mutant makes it 256 more.
- An allocation holds the cache for three cycles after the active count
  drops, and its ``done`` waits for the end of the hold. The clears of up to
  three rows end inside the hold, so the hold alone sets the completion time
  of a small allocation. ``test=compaction`` times an allocation of one row
  and one of three rows in an idle block and needs both to take the same
  number of cycles (9 on the current RTL). With ``u_alloc.hold_left[1]``
  stuck at 0 the hold ends two cycles early, the one-row allocation takes 7
  cycles and the run fails. The shorter hold still covers the cycle in which
  the victim is chosen from the old active set, and we found no access that
  goes wrong under it, so the test checks the length of the hold and not a
  fault in the cache.
- Every copy read counts against the one-in-eight allowance. The mutant
  that drops ``!force_copy`` from the cooldown charges a forced copy twice,
  once when it is planned and again when it is granted, so the next forced
  grant comes nine cycles after a forced copy instead of eight. That is
  the spacing a copy won on priority already leaves. The change is visible
  at the ports (``test=review_pool`` ends 47 cycles later), but it breaks no
  rule of the specification. It only lowers the rate of forced grants, so
  the one-in-eight allowance and the seven-cycle read hold, and the
  specification gives a forced grant's timing only as an earliest cycle.
  The one bound it can touch is the 28-cycle wait of a starving requester,
  by one cycle for a forced copy ahead of it in the rotation. The bench
  cannot see the cycle in which a requester starts to lose, and the open
  point below weighs more on that bound. We therefore count this mutant as
  equivalent under the specification and answer it with no test, because
  a test that kills it would pin the arbiter's schedule to the cycle.
- A copy read that was not forced is granted only when no requester is
  waiting for a forced grant. The RTL checks only that no forced grant is
  planned or active, so a copy that wins on priority can still take the
  allowance of a fill or LSU store that has started to starve. This is open.
- A configure packet completes once every entry above the new limit is
  invalid. The allocator (``ulm_alloc``) writes the new limit in the cycle
  after acceptance and waits two cycles, because a miss in the second of
  them can still take a victim from the old active set and shows as pending
  a cycle later. It then completes once no entry at or above the new limit
  is pending, and the valid ones have been cleared by then. A directed case
  in ``test=model_cache`` checks it.
- New segments are cleared to zero before the allocation completes, and
  ``ren_in`` and ``wen_in`` are held low during scan shift. ``test=reset``
  runs a scan shift inside a reset, which shows only that the shift causes
  no macro error, because the pool's contents are dead after reset.

In the same sign-off run, coverage reached 99.2% of lines and 99.0% of
branches. The mutation run caught 29 of 30 mutants and 18 of 20 control-logic
mutants, which leaves the three survivors above. The mutants were made from
the RTL as it stood at that run, which is not recorded as a commit.

On the RTL of commit 3ae8689 with the current testbench, ``signoff run
--only mutants`` stops with an error, because it needs every run to pass
with no mutant on and ``test=model_pipeline`` fails through F3. On a copy of
the tree whose run list leaves out that one run, it caught 30 of 30 mutants
and 19 of 20 control-logic mutants (one more was proved equivalent and
replaced). The only survivor is the cooldown mutant argued above. The two
other survivors were also checked one at a time on copies of the RTL with
the mutation applied: ``test=review_pool`` fails with
``u_oc_port.old_epoch_busy`` stuck at 0 and ``test=compaction`` with
``u_arbiter.lsu_writes_ask`` stuck at 1.

On the RTL of commit b5747bc with the current testbench, ``signoff run
--only lock,design,bench,mutants`` passes all twelve runs and caught 29 of
30 mutants and 19 of 20 control-logic mutants, with two more proved
equivalent and replaced. The ``hold_left`` mutant is among the caught ones
(by ``test=compaction``). The same test was also run on a copy of the tree
with the flop's bit 1 forced to 0 by hand, where ``test=compaction`` fails
and the other eleven runs pass. The two survivors are in the clock gates,
and we count both as equivalent and answer them with no test. A gate opens
from the second cycle of reset through ``reset_hold``, but no flop behind a
gate has a reset, so the opening only loads data registers. Each survivor
changes such registers only where nothing reads them.

- ``u_req_xbar.g_bank[13].u_write_gate.reset_hold`` inverted makes the row,
  halves and data registers of bank 13 load in every cycle outside reset,
  and in reset only on a write. These registers are read in two places. The
  macro takes them only while ``bank_write_enable[13]`` is high, and that
  flop is loaded from the gate's own enable (``write_any``) on the same edge
  as the registers, so every write the macro performs carries the same
  values. The copy merge reads the halves and data in c+2 only when
  ``copy_merge_banks[13]`` is set, which needs a register write or LSU store
  granted to bank 13 in c+1, and that grant loads the registers at the end of
  c+1 in both versions. A value held across a cycle without a write is never
  used, and the mutant changes only the macro's write pins while its write
  enable is low.
- ``~rst_n`` stuck at 0 in ``u_tags.g_line[18].u_line_gate.reset_hold``
  keeps that gate shut in reset, so the line address of entry 18 keeps its
  old value through reset instead of loading the LSU's line register. The
  address is compared only while entry 18 is valid or pending, and both bits
  are reset. Pending is set only by a miss that names entry 18, whose enable
  loads the address on the same edge. Valid is set only by the fill of such a
  miss, because a fill names the entry of a miss that L2 took, and L2 drops
  every miss of the block while ``l2_link_up`` is low. The old address is
  therefore never compared.

Neither argument was checked by a tool. The mutation run's own proof finds
a difference for both within two cycles of its start, at a point that its
log does not name, so it settles nothing either way.

Both survivors break the specification's rule that every clock gate is open
from the second cycle of reset on, which no port shows. An extra bench
(``tb/ulm_gate_check.sv``, the testbench's ``test=reset`` and
``test=review_link`` with a check bound to every ``ICGx2_ASAP7_75t_L`` cell)
fails a run in which any gate's enable is low in the second or a later
cycle of reset, naming the gate. The check binds to the kit cell because
the mutants are simulated on the flattened design, and it is an extra bench
because the design's own bench may not look inside the design. With it the
mutation run catches 30 of 30 and 20 of 20, and ``test=review_link`` catches
both survivors. It fails on both hand-made mutants of the wrapper
(``reset_hold <= rst_n`` and ``reset_hold <= 1'b0``), on all 75 gates. The
design's own bench, which is the figure that counts at a release, still
catches 29 of 30 and 19 of 20.
