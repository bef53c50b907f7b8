Protocol models
===============

Two Murphi models check the protocols of the block that are easy to get
wrong in RTL. The message model covers the cache tags, the fill path and the
L2 link, where a message that a state does not expect is an error. The
pipeline model covers the register pipe, one LSU access and the compaction
copy cycle by cycle, with the slot table, the moved pointer, the redirect
and the forced grants. Both are small on purpose, at the smallest size at
which requests still collide, and both check ownership, data, order and
progress.

``make model`` runs them outside CI through ``model/murphi/run.sh
build/model``. The script installs nothing. It stops at once if ``rumur``
(Debian package ``rumur``) or ``cc`` is missing, generates each verifier,
compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it on four threads
with a limit of five minutes. A run fails on a time-out, a crash, an error,
a deadlock, a cover that is never hit or a log whose result line cannot be
read. The summary goes to ``summary.txt`` in the output folder, next to the
log of every run with its counterexample trace.

Each model starts with a few boolean constants, one for each rule that a
counterexample forced on us. ``run.sh`` sets each one to false in a copy of
the model, which restores the rule as it was first written, and expects a
named check to fail. So every check below has been seen to fail on a bad
input, and every counterexample can be replayed. The four threads search in
parallel, so the trace printed for a restored rule can differ from run to
run, but it is always an instance of the same fault.

Last run
--------

The table is the last run of ``make model`` (Rumur 2025.02.02, four
threads), with the fill buffer of one line. With two lines the message model
reached 893,672 states.

=================================== ========= ========== ===========================
run                                 states    seconds    result
=================================== ========= ========== ===========================
message model                       482,152   4          no error, every cover hit
pipeline model                      1,640,060 44         no error, every cover hit
six message rules restored          --        0 to 2     each fails as expected
six pipeline rules restored         --        0 to 6     each fails as expected
whole script                        --        --         pass
=================================== ========= ========== ===========================

Message model
-------------

``model/murphi/ulm_messages.m`` has no clock. Each rule is one event at a
port or inside the block, and the checker tries every order of events.

=========================== ======================= =======================
item                        model                   design
=========================== ======================= =======================
tag entries                 2 (rows 127 and 126)    ``TAG_ENTRIES``, 64 first
line addresses              2                       2^25
request credits             4                       4
fill buffer                 1 line                  1 line
beats per line              4                       4
data                        one bit per line        128 bytes per line
segments                    one, which may own      eight slots
                            row 126
=========================== ======================= =======================

The block side holds the tag entries (invalid, pending, valid, with the
drop-on-fill bit), the request credit count, the fill buffer, the line limit,
the allocation state and an in-order LSU that issues global loads over one
or two lines and one-lane global stores. The dispatcher can allocate row
126 to a segment, release it, configure a limit of one or two lines and
invalidate. ``rst_n`` can be asserted at any time. The L2 side is never
reset. It keeps a queue of requests in arrival order, performs stores,
answers each miss with four beats under its fill credits, and grants
request credits while the link is up. The link keeps the order of events of
the interface specification (L2 link). ``l2_link_up`` is low while reset
holds and rises in the first cycle after it, and one ``l2_fill_credit``
pulse follows.

A store writes the complement of the last value stored to its line, so a
load that returns anything but the latest store is seen. A ghost bit marks
fill data that L2 read before an invalidate was accepted.

============================================== ===================================
property                                       how it is checked
============================================== ===================================
a fill arrives only for a pending entry of its assertion at the first beat
line, with a free fill buffer entry, beats in
order
request credits stay within 0 to 4 and fill    assertions at every pulse, and two
credits within 0 to 1, and both sides agree    balance invariants
on them
no fill is written into a row that a segment   assertion at every beat written,
owns, and no cache line is valid or pending    invariant
there (R2)
no stale line is valid once an invalidate has  invariant on the ghost bit
completed
a load returns the latest global store to its  assertion at every hit
line
one entry at most holds each line              invariant
every request and packet completes, the link   Rumur liveness, and deadlock
comes up and all credits return after any      detection
reset (R6)
============================================== ===================================

Progress is checked with an environment that can stop for good. Once it
stops, only the block and L2 act, and the liveness property says that from
every reachable state they can still reach a state with the LSU and the
dispatcher idle, the link up and every credit back. A state in which
nothing can act is a deadlock.

Eight covers must be hit, among them an invalidate with a fill in flight, an
allocation and a configure waiting for a pending fill, a store queued at L2
ahead of a miss to its line, a load over two lines with one active entry,
and a reset with a load waiting while the link comes up.

The message model leaves out the following.

- Timing. Two events on one clock edge appear in both orders, so the RTL
  must give the result of one of the orders. The edges that matter are
  listed under `Decisions`_.
- Every tag entry but the two lowest, every row but 126 and 127, and the
  slot table. A release gives row 126 back at once, with no compaction.
- Lanes. A store has one lane, so two lanes that store to one word (which
  the interface orders by lane) are not covered.
- The write-port arbitration of fill beats, which is an arbitrary delay
  here, and the register and shared-memory traffic.
- Other compute units. Nothing else writes L2, so only this block's stores
  make data stale.
- The round-robin victim pointer. Any active entry that is not pending can
  be the victim, which covers every value of the pointer.

Pipeline model
--------------

``model/murphi/ulm_pipeline.m`` is cycle-accurate. One rule is one clock
cycle, and its parameters are the inputs of that cycle at the collector
ports, the LSU port and the dispatcher (the release).

=========================== ============================ =====================
item                        model                        design
=========================== ============================ =====================
banks                       2, each standing for one     16
                            half of eight banks
pool rows                   3                            128
moving slot                 one register row (register   up to 127 rows
                            0 even, register 1 odd) and
                            one shared row
compaction                  rows 1 and 2 move to 0 and   any number of rows
                            1, so the second copy writes
                            the first one's old row
LSU access                  16-lane stride-one shared    any lanes, with
                            load or store of the moving  replays
                            slot, one at a time
forced requesters           LSU and copy                 LSU, fill, allocator
=========================== ============================ =====================

The register pipe has one input register (P0 and P1) and the P2 entry. An
entry holds the two reads and the write of one acceptance cycle. Each access
is granted on its own, the write no earlier than its entry's reads, and the
entry leaves P2 once everything is granted. The P2 entry is mapped again in
every cycle, so at its next attempt it uses the slot table of the cycle
before. The bank request registers (P3) act at the end of the next cycle,
where every read is checked. P4 and the output stage add a fixed two
cycles, so a read granted at age ``a`` returns in cycle ``a + 3``.

The rules in the model are those of the specification (Register pipe,
Forced grants, Compaction copy and Same-row rule) with the two fixes under
`Findings`_. Read ports go to forced requesters, the register reads, the LSU
load and the copy, in that order. Write ports go to the copy's reserved
write, forced requesters, the register write and the LSU store. A requester
that has lost four cycles in a row asks, one rotating pointer serves the
askers, and at most one forced grant or copy read falls in any eight
cycles. A copy reads its whole row in cycle c, writes the new row from the
macro outputs in c+2 on write ports reserved in c, and raises the moved
count at the end of c+2, and the redirect moves stale accesses in c+3. The
register ``ready`` is described under `Findings`_.

Register 0 and shared word 0 carry a value that each write complements.
The words of bank 1 carry only their owner (register or shared), which
still catches a wrong row but not a lost write in that bank.

============================================== ===================================
property                                       how it is checked
============================================== ===================================
every register read and shared load returns    assertion at the macro edge
the latest earlier write to its word, also
while its segment moves (data and order)
no write is lost during a copy (R1)            invariant on storage whenever the
                                               pipe is empty, and the assertion
                                               above
no read and write of one row on one macro      assertion at every macro edge
edge (R4)
a read without a bank conflict in its own      assertion at every read grant
entry returns within seven cycles (R8)
a register entry leaves P2 within five cycles  assertion
a forced grant is given whenever one is due,   assertions in every cycle
and it always serves its requester, and a
forced copy is never cancelled
no cycle passes with a request waiting and     assertion in every cycle
every port idle, except a copy that waits for
the allowance window
============================================== ===================================

Fifteen covers must be hit, among them a write to the source row one cycle
after the copy read, a stale register mapping and a stale LSU mapping
redirected, a forced copy, a forced LSU access, both asking at once, and a
conflict-free read still waiting in P2 at cycle 4.

Progress is checked by the bounded assertions above. With a requester
served within eight cycles of asking in its turn, they give the
specification's wait of 28 cycles at most. Rumur's liveness check was also
run once on this model, with the properties that every request drains and
that compaction completes once started. It passed, but it took 290
seconds, too close to the limit for ``make model``, so it is not part of
the run.

The pipeline model leaves out the following.

- The fill path and the allocator's clear writes. The fill is a write
  requester below the register write and a third forced requester, like the
  LSU store. An earlier version with the fill, one-lane LSU accesses and
  values in both banks ran past the limit (10.4 million states in about six
  minutes), and the model was cut to what is above.
- Reads of register 1 alone and same-half pairs in bank 1, which mirror
  those of bank 0.
- Lane conflicts and replays of the LSU, global accesses and the cache
  rows, write masks (every write is whole), out-of-range accesses, release
  of the moving slot, and reset.
- More than one compaction per run. New requests stop once compaction has
  finished, and the pipe then drains. With two rows to move, the model
  cannot show whether a long run of copies that win on priority needs the
  copy's share of the forced-grant allowance. It passes with and without
  it, and the rule stays as the specification has it.

Findings
--------

=== ========================================== ===================================== ==============================
id  counterexample                             fix                                   rule (``run.sh`` restores it)
=== ========================================== ===================================== ==============================
F1  An entry with a same-half pair and a       ``ready`` counts the cycles of own    ``READY_COUNTS_OWN_CYCLES``
    write to its second read's row waits in    work that the older entries still
    the input register behind another such     need. With an entry in the input
    entry. ``ready`` is high again, a          register, it is high only if the P2
    conflict-free read is accepted behind it   entry will leave P2 in the next
    and loses two cycles to that entry's own   cycle and the input entry needs one
    work, and a forced copy read then pushes   cycle. With the input register
    it to cycle 8.                             empty, it is high only if the P2
                                               entry needs two cycles at most.
F2  A forced copy read of row X meets a write  In the cycle of a forced copy read,   ``FORCED_COPY_HOLDS_ROW``
    to row X granted in the same cycle (an     writes to row X wait. That cycle is
    unforced LSU store), and the same-row      already the forced cycle of the
    rule refuses the copy. The forced grant    register pipe.
    is lost.
F3  A write to row X granted in c+1 cancels a  No cancel. The write granted in c+1   ``MERGE_WRITE_INTO_COPY``
    forced copy. One write to X every eight    is still in its bank's write
    cycles at that phase cancels every         request register in c+2 and is
    attempt, so compaction, and an             merged into the copy's write data
    allocation waiting for it, never end.      there, so row Y gets it too.
F4  An allocation checks its row for a         The allocation lowers the active      ``SHRINK_LOWERS_FIRST``
    pending fill and takes it. On the same     entry count in the cycle it is
    edge a miss picks that entry, with the     accepted, and checks for pending
    old active count, as its victim, and the   fills from the next cycle on.
    fill lands in the new segment's row.
F5  An invalidate that completes only when no  The invalidate completes in the       ``INVALIDATE_COMPLETES_AT_ONCE``
    entry is valid waits for ever once a load  cycle after its clear, whatever fills
    has refilled a line after the clear and    land later.
    the LSU goes quiet. The model has no
    clock, so this needs the completion to lag
    the clear by a fill's latency, or a fill
    completing on the clear's edge.
=== ========================================== ===================================== ==============================

F1 is against the specification's wording of ``ready``, which lowers it
only in the cycle after accepting such an entry. The RTL's collector port
already counts the cycles as the fix says. F2 and F3 are against the
compaction rules of the specification, and the RTL now has both fixes. For
F2 the arbiter holds back writes to the whole moving segment. For F3 the
copy is no longer cancelled, and the request crossbar merges the write held
in c+2 into the copy's data. F4 and F5 are against its cache rules, which
do not say when an allocation lowers the count and make an invalidate wait
for no valid entry.

The rules that earlier reviews had already fixed were restored too, and the
models find each of them again.

============================== ================================================= ===========================================
rule restored                  what the model finds                              failing check
============================== ================================================= ===========================================
``RESERVE_COPY_WRITE``         a register write in c+2 takes a write port from   storage holds the latest writes
                               the copy, and half of row Y is never written (R1)
``REDIRECT_MOVED_ROW``         a write mapped in c+2 with the old count updates  storage holds the latest writes
                               row X after it was copied
``SAME_ROW_WAIT``              a read and the write of one register in one       same-row read and write on one macro edge
                               entry reach the macro on one edge (R4)
``DROP_ON_FILL``               a miss is sent, L2 reads the line, an invalidate  no stale line valid once an invalidate
                               is accepted, and the fill leaves the line valid   has completed
``L2_DROPS_MISSES``            with the link as it was before R6, L2 still       fill credits balance
                               holds its fill credit after a block reset, and
                               the block grants another
``FILL_CREDITS_AFTER_LINK_UP`` the fill credit is pulsed while the link is       fill credits balance
                               still low, L2 ignores it, and the first miss
                               hangs
``STORES_TO_L2``               a global store to a line that misses stays in     load does not return the latest store
                               the block, and a later load fetches old data
============================== ================================================= ===========================================

Bench tests
-----------

Each counterexample is a directed test of the testbench. The three
pipeline tests run in ``test=model_pipeline`` and the two cache tests in
``test=model_cache``, which also runs the directed cases
``configure_shrink_pending`` and ``configure_shrink_sweep`` for the
configure rule under `Decisions`_.
Each test prints one line with its name and ``PASS`` or ``FAIL``, and a
failure names the first failing case with its cycle and
values. The pipeline tests use one layout: after reset, slot 0 gets one
register row and no shared rows, and slot 1 gets one register row
(registers r0 and r1) and one shared row. Cycle 0 is the cycle in which the
release of slot 0 is accepted, which starts the compaction of slot 1's two
rows. The specification does not fix the delay from the release to the
first copy request, so each pipeline test is run 16 times with its stimulus
shifted by 0 to 15 cycles against cycle 0. Every test checks all read data
against the reference model. Slot 1 is written with random data before
cycle 0, and each pipeline case reads all of it back once the move is
over.

``model_ready_own_cycles`` (F1). Entry A (``oc_rd0`` r0, ``oc_rd1`` r0,
``oc_wr`` r0) in cycle 1, entry B, the same, in the first cycle from 3 on
in which ``ready`` is high, and entry C (``oc_rd0`` r1) in the first cycle
from B's acceptance plus 2 in which ``ready`` is high. C must return within
seven cycles of its acceptance. In the model's trace the first copy reads
in cycle 1 on priority, B is accepted in cycle 3, C in cycle 5 under the
old wording, and the copy of the shared row is forced in cycle 9, so C
returns in cycle 13. With the fix ``ready`` is low in cycles 5 and 6.

``model_forced_copy_store`` (F2 and F3). One LSU shared store of slot 1's
words 0 to 15 is accepted in each of cycles 7, 15, 23 and so on, and an
allocate packet for a new slot in cycle 1. The allocate waits for
compaction and must complete within 200 cycles. In the model's trace the
copy of the shared row has lost four cycles by cycle 6 and is forced in
cycle 9, when its window opens, and the store reaches P2 in that same
cycle. Under the old rules the store is granted and the copy refused (F2),
or, with F2 fixed, the store waits, is granted in c+1 and cancels the copy
(F3). Either way the next attempt, eight cycles later, meets the next
store. With both fixes the copy takes cycle 9, the store is granted in
cycle 10 and merged into the copy's write in cycle 11.

``model_copy_write_c1`` (F3). Entries that read r0 and r1 are presented
in every cycle from cycle -2 on, so that the copy of the register row loses
four cycles and is forced. One entry in every eight also writes r0, and its
place in the eight is swept over all eight values, so that in one of them
the write reaches P2 in c+1 of every forced attempt. The allocate packet
and its limit are as above.

``model_alloc_victim_race`` (F4). Configure a limit of two lines. A global
load of line A misses and fills entry 0. A global load of line B misses,
and the L2 model holds its fill for 30 cycles. An allocate packet for a
slot of 127 register rows, which needs row 126 (entry 1), is accepted in
the same cycle as the lookup of line B, and the test repeats with the
allocate moved from four cycles before to four cycles after. After the
allocate completes, registers 252 and 253 of the new slot (row 126) are
written, the fill is released, and both registers must read back their
written values.

``model_invalidate_refill`` (F5). An invalidate packet is accepted in cycle
0, and a global load of a line that is not cached is accepted in each of
cycles -2 to 2 in turn. The L2 model answers with its shortest latency, and
nothing else follows. The invalidate's completion must arrive within ten
cycles, and a later load of the line must return the data that L2 holds
then.

The descriptions leave some details open, and the testbench settles them
as follows.

- The dispatcher takes one packet at a time, so an allocate presented in
  cycle 1 is accepted only after the release has completed. Its bound of 200
  cycles counts from cycle 1. The new slot is slot 2 with one register row
  and one shared row.
- In ``model_copy_write_c1`` the entries are not accepted in every cycle,
  because ``ready`` drops for the forced copies and for the write's own wait
  behind the read of r0. A write on every eighth entry then drifts against
  the copy's attempts, which come every eight cycles. The test therefore
  sweeps the write's place twice, once on every eighth entry as described
  and once on the entry accepted at a fixed place in every eight cycles, 256
  cases in all.
- In ``model_alloc_victim_race`` the new slot is slot 3. L2 sends line B's
  fill 30 cycles after its miss, so when the allocate completes first,
  registers 252 and 253 are written before the fill lands.
- In ``model_invalidate_refill`` L2 changes the line in cycle 0. No miss
  has reached L2 by then, so every load must return the new contents, and a
  line filled from data that L2 read before the invalidate would show up as
  stale data in the later load.

In the RTL the first copy request comes about 20 cycles after the release
is accepted (the release's own wait and a scan of all 16 segments), where
the model reads in cycle 1. The shifts of 0 to 15 cycles still cover every
phase of the eight-cycle window, but in ``model_ready_own_cycles`` entry C
meets no forced copy, so that test checks ``ready`` and C's latency alone.

On the RTL of commit 3ae8689 the five tests give the following.

======================== ================ ==================================================
test                     run              result
======================== ================ ==================================================
model_ready_own_cycles   model_pipeline   pass, C returns 5 cycles after acceptance in
                                          every shift
model_forced_copy_store  model_pipeline   fail in shifts 2 and 10, where the allocate has
                                          not completed after 200 cycles (F3). The other
                                          shifts complete within 69 cycles
model_copy_write_c1      model_pipeline   pass, every case completes within 87 cycles
model_alloc_victim_race  model_cache      pass
model_invalidate_refill  model_cache      pass, completion 2 cycles after acceptance
======================== ================ ==================================================

The failure of ``model_forced_copy_store`` is F3 in the form the RTL takes.
A diagnostic trace of shift 2 (a copy of the RTL with a print in the
arbiter) shows the copy of the shared row granted on priority in cycle c
and the store accepted in c-1 granted in c+1, which cancels the copy. A
copy read takes the allowance even when it is cancelled, so the next
attempt comes eight cycles later and meets the next store at the same
phase. In ``model_copy_write_c1`` the same trace shows a forced copy
cancelled by the register write once, but the next attempt eight cycles
later finds no write in c+1 and completes, so that test does not show F3 on
this RTL.

The restored rules map onto tests that the design review table already
names: an LSU store and a register write in the copy's c+2 (R1), a
register write accepted in c+1 of a copy (the redirect), a read and write
of one register in one entry (R4), an invalidate between a miss and its
fill while L2 changes the line (stale line), a reset with a miss and a fill
in flight followed by a global load in the first cycle after reset (R6 and
the fill credits), and a global store followed by a load of the same line
that misses.

Decisions
---------

The models needed these rules. The specification already has the
configure rule, and the others should go into it.

- In the model, a lookup does not match a pending entry that carries
  drop-on-fill, and a load waiting for such an entry waits for its fill,
  then misses. The RTL matches such an entry and waits for its fill, then
  misses (specification, Invalidate, shrink and growth), with the same
  result at the ports.
- L2 performs every store request that it took in before the link went
  down, in order and before any later request of the block. The interface
  says only that L2 drops the outstanding misses.
- A request, fill credit or fill beat on the cycle in which ``rst_n`` first
  falls may still pass, because the outputs follow ``rst_n`` one edge late
  and L2 does not see ``rst_n``. L2 then drops the misses when it sees the
  link low, so the model treats such a transfer as taken just before the
  reset.
- A configure packet completes once every entry above the new limit is
  invalid. With it, an allocation never meets a pending entry outside the
  active set, but the allocation still checks every entry whose row it
  takes.
- On one edge, an invalidate or a shrink that marks an entry wins over a
  fill whose last beat completes it, so the entry ends invalid. This is
  needed for F5 and for the stale-line property.
- A forced writer is not given a cycle whose write ports a copy has
  reserved. It gets the next cycle that the window allows.
- A copy read that wins on priority is only granted when no forced grant
  is due, so the specification's rule that such a read leaves the
  allowance to a starving requester follows from deciding the forced grant
  first.
- The copy engine reads one row at a time. The next row's read can be
  granted in c+2 of the one before.
- An LSU shared access wins all the banks it needs in one cycle or waits.

Observations
------------

These held in every reachable state and are kept as invariants, so a later
change that breaks them shows up.

- No store ever finds its line pending. The LSU is in order and a missing
  load waits at the head, so only the head load has a pending line. The
  rule that a store waits for a pending fill is never used.
- The fill buffer never holds more than one line, for the same reason. With
  a buffer of two lines, the second entry (1,024 bits of flops) and the
  second fill credit were never used in any reachable state, so the design
  and the model now have one line. The invariant is kept.
- A register entry leaves P2 within five cycles.
