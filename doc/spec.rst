Jonkoping-ULM specification
===========================

Jonkoping-ULM (block and top module ``ulm``) is the unified local memory of
one quarter of a GPU compute unit. It serves 16 lanes from one pool of
sixteen SRAM banks, and the pool is divided among registers, shared memory
and an L1 cache each time a workgroup is dispatched instead of at design
time. The block is flat, in ASAP7, with 16 ``fakeregfile_128x64`` macros
and one clock ``clk`` at 1.067 GHz (937 ps). It was planned at about 50,000
cells, and the trial placement is well above that (see `Cells`_). It is
placed 64 times in the GPU, which is why its area matters so much.

What each port does, cycle by cycle, is fixed in the interface
specification. This page explains the design behind it, for someone who is
about to work on the block.

The design takes four ideas from "Unifying Primary Cache, Scratch, and
Register File Memories in a Throughput Processor". Cache lines span all
banks, the cache does one tag lookup per cycle, and each bank serves one
access per cycle, so each extra access to a bank costs a cycle (Section
2.1). Registers are spread across the same banks as the cache and shared
memory, register accesses go first when they meet other accesses at a bank,
and the cache is write-through (Section 4).

The pool
--------

The pool is 16 instances of ``fakeregfile_128x64``. Each has 128 rows of 64
bits, one read port clocked by ``rclk``, one write port clocked by ``wclk``
and a write mask with one bit for each data bit. A pool row is the same row
of all 16 banks, 128 bytes, so the pool has 128 rows and holds 16 KB. The
units address the pool by row, bank and half, where half 0 is bits 31:0 and
half 1 is bits 63:32 of a bank word.

The mapping of registers, shared memory and cache lines onto rows, banks and
halves is given in the interface specification (storage and address
mapping). The examples below show how it works out.

Registers
^^^^^^^^^

A register row holds 16 lanes of 32 bits, which is half a pool row. Even
register rows use banks 0 to 7 and odd register rows use banks 8 to 15, so
two reads of one cycle that fall in opposite halves use all 16 banks without
a conflict. Lanes 2k and 2k+1 are the two halves of one bank word, in bank k
for an even row and bank k+8 for an odd row. This keeps each lane pair's data
inside one macro pair of the floorplan.

For example, take a slot whose register segment starts at pool row 20, and
lane 5 of register row 13. Row 13 is odd and ``r[7:1]`` is 6, so the data is
in pool row 26, in banks 8 to 15. Lane 5 has ``l[3:1]`` = 2 and ``l[0]`` = 1,
so it is bank 10, half 1.

Shared memory
^^^^^^^^^^^^^

A shared-memory word goes to the bank given by the low address bits, so
sixteen consecutive words lie in sixteen different banks and a stride-one
access from 16 lanes is served in one access. With the shared segment at
pool row 40, byte address ``0x1E8`` is in row 43, bank 10, half 1. A second
lane at ``0x5E8`` also needs bank 10, half 1, but in row 51. Both lanes need
bank 10 in different rows, which is a bank conflict, so the request takes two
accesses. Two lanes that fall in the same bank and the same row are served
together.

Cache lines
^^^^^^^^^^^

A cache line is one whole pool row. Tag entry i owns row 127 - i, and the 32
words of the line are spread over all 16 banks, so all lanes of a line are
read in one access. For example, global address ``0x8000_1234`` has the tag
``0x100_0024`` (``addr[31:7]``) and byte offset ``0x34``, which is bank 13,
half 0. If entry 5 holds the line, the word is in row 122. Fill beat b
carries bytes 32b to 32b+31, which are half ``b[1]`` of banks ``8*b[0]`` to
``8*b[0]+7``, so each beat writes one half of eight banks. The word of the
example arrives in beat 1.

How the pool is shared
^^^^^^^^^^^^^^^^^^^^^^

Workgroup segments are packed from row 0 upwards, each slot's register
segment followed by its shared segment. The cache takes rows from row 127
downwards. The rows in between are free. The number of active tag entries is

   n = min(limit, ``TAG_ENTRIES``, 128 - top)

where limit is the configured cache line limit and top is the first row
above the packed segments. Segments end at row 126 at the highest, so n is
at least 1 and row 127 (entry 0) always belongs to the cache. A global load
can therefore always be served.

Here is the pool after reset with ``TAG_ENTRIES`` = 32, once slot 0 has been
given 10 register rows and 4 shared rows and slot 1 has been given 20
register rows and no shared rows. Top is 34, so n = min(32, 32, 94) = 32.

=========== ==========================================
pool rows   contents
=========== ==========================================
0 to 9      slot 0 registers (register rows 0 to 19)
10 to 13    slot 0 shared memory (bytes 0 to 511)
14 to 33    slot 1 registers (register rows 0 to 39)
34 to 95    free
96 to 127   cache, entries 31 down to 0
=========== ==========================================

Units
-----

========================= ========================= =====================================================
unit                      module                    job
========================= ========================= =====================================================
segment allocator         ``ulm_alloc``             takes dispatcher packets, keeps the slot table,
                                                    clears new segments, shrinks the cache when a
                                                    segment needs its rows and compacts the pool after a
                                                    release
address remapping         ``ulm_remap``             limit checks in P1, and in P2 the pool row of each
                                                    register port and LSU bank from the current base and
                                                    moved count
bank arbiter              ``ulm_arbiter``           grants each bank's read port and write port for one
                                                    cycle
request crossbar          ``ulm_req_xbar``          steers address, write data and half mask of each
                                                    winner into the bank's request register, and merges
                                                    a held write to a copy's source row into the copy
return crossbar           ``ulm_ret_xbar``          steers bank read data to the two collector read rows
                                                    (a half select for each lane pair), to the LSU lanes
                                                    (a 32-to-1 word select for each lane) and back into
                                                    the write data of a compaction copy
cache tags                ``ulm_tags``              ``TAG_ENTRIES`` tags in flops, fully associative, one
                                                    lookup per cycle, victim choice
fill path                 ``ulm_fill``              one-line fill buffer, beat writes into the line's row,
                                                    fill credits
banks                     ``ulm_bank``              wrapper of one ``fakeregfile_128x64``, 16 instances
collector port            ``ulm_oc_port``           input registers, the register pipe's ``ready``,
                                                    response assembly for the collectors
LSU sequencer             ``ulm_lsu_seq``           one LSU request at a time, lane compares on capture,
                                                    lane conflict replay, one cache line per cycle,
                                                    responses in order
L2 port                   ``ulm_l2_port``           miss and store requests under credits, link state
clock gate                ``ulm_clock_gate``        wrapper of the kit's integrated clock gate
========================= ========================= =====================================================

Pipeline
--------

All accesses to the pool pass the same five stages, one cycle each.

===== ===== =================================================================
stage name  work
===== ===== =================================================================
P0    IN    request captured in the port's input register. The LSU port
            also compares its lanes pairwise (same bank, same row) as the
            request is captured
P1    MAP   limit check against the slot table. The LSU sequencer picks the
            lanes of its next access and looks up the cache tags
P2    ARB   pool row of each access (base plus offset, with the current moved
            count) and bank arbitration. The request crossbar loads each
            granted bank's request register (read and write address, write
            data, half mask, enables)
P3    MEM   the request registers drive the macro pins, and the macros
            capture them at the end of the cycle
P4    RET   read data leaves the macros, passes the return crossbar and is
            captured in the output registers
===== ===== =================================================================

A register read accepted in cycle 0 goes through the stages as follows.

===== ====== =====================================================================
cycle stage  what happens
===== ====== =====================================================================
0     P0     ``oc_rd0_valid`` and ``oc_rd0_ready`` are high, and the request is
             captured at the end of the cycle
1     P1     ``r[7:1]`` is checked against the slot's register rows
2     P2     the row is the register base plus ``r[7:1]``, the read wins the
             eight banks of its half, and their request registers are loaded
3     P3     the macros capture the read address at the end of the cycle
4     P4     the data leaves the macros about 218 ps after the edge, passes the
             half select of each lane pair and is captured in the output register
5            ``oc_rdata0_valid`` is high with the data
===== ====== =====================================================================

An access that waits in P2 must not keep a stale mapping. The P2 registers
therefore hold the segment and the row offset, not the pool row, and the
row is formed again in every cycle in which the access asks for its banks.
Each attempt uses the current base and moved count of a segment that is
being compacted, so no redirect is needed (see `Compaction copy`_). The
limit check can stay in P1 because a segment's size never changes while
its slot is allocated. Compaction moves segments but does not resize them.
A release waits until every access accepted up to its cycle, of any slot,
has been granted (see `Release`_).

Why seven cycles hold
^^^^^^^^^^^^^^^^^^^^^

The collectors are built for a read without bank conflicts that returns
within seven cycles. Unstalled, a read returns in cycle 5, so two lost
cycles fit. The register pipe gives the banks' read ports to register reads
first, so a read can only lose cycles to the events in the table below.

============================================== =======================================
event                                          cost to a read in flight
============================================== =======================================
forced grant of an LSU read, fill beat, LSU    one cycle at most
store or clear write
compaction copy, forced or not (its read and   one cycle for the read, and one more for
its reserved write two cycles later)           requests behind a write that meets the
                                               reserved ports
same-half read pair or same-row read and       none, because ``ready`` counts the
write, accepted in an earlier cycle            cycles that older entries still need
                                               (see `Register pipe`_)
the read's own same-half pair (read port 1)    one cycle, outside the guarantee
============================================== =======================================

At most one forced grant or copy falls in any eight cycles. A read spends
at most four cycles between acceptance and its grant, so it meets at most one
such event, loses at most two cycles and returns in cycle 7 at the latest.
The pipeline model checks this bound, and the model page says which stalls
and bypasses it includes.

Arbitration and ordering
------------------------

Each bank's read port and write port are granted separately in each cycle.
The priorities are below, highest first.

=========== ===================================================================
port        requesters
=========== ===================================================================
read        register reads, LSU reads, the compaction copy's read (all 16 banks
            at once)
write       a copy's reserved write (all 16 banks, in the cycle it reserved),
            the register write, fill beats (eight banks, one half each), LSU
            stores, clear writes of the allocator (all 16 banks)
=========== ===================================================================

A lower requester yields to the banks that the register pipe asks for in
that cycle, not to the banks it is granted, so that the lower grants do not
wait for the register grants to settle. A register access that is held back
by its own entry (port 1 of a same-half pair, or a write behind a read of
its register) does not ask. The LSU is granted all the banks of its access
or none, and its stores also yield to a fill beat that asks for a bank. An
LSU access that needs no bank (an error or the closing access of a request)
is granted at once.

Same-row rule
^^^^^^^^^^^^^

The macros are never asked to read and write one row of one bank on the same
edge, because their views define no result for it. When a read and a write
of the same bank and row would be granted in one cycle, the younger of the
two waits one cycle. Age is the order of acceptance at the ports, and the
reads accepted in one cycle are older than the write of that cycle. Inside
the block this can happen only in two places. A register read and register
write of the same register accepted together make the write wait. A
compaction copy's read of row X is never granted beside a write to row X
(see `Compaction copy`_). Fill beats and clear writes go to rows that no
read can reach at that time. The simulation model of the macro stops with
an error on a read and a write of one row on one edge.

Register pipe
^^^^^^^^^^^^^

The two read ports and the write port of the collectors share one register
pipe. The reads and the write accepted in one cycle form one entry, and
entries pass P1 and P2 in acceptance order. The pipe holds two entries, one
in the input register (P0, which the P1 logic reads) and one in P2. Each
access of an entry is granted on its own, the write is not granted before
both reads of its entry, and an entry leaves P2 once all of its accesses
have been granted. Nothing behind an entry moves while it waits, so
register accesses are performed in acceptance order.

When both reads of an entry fall in the same half, the read on port 1 waits
one cycle. When a read and the write of one entry name the same register of
the same slot, the write waits one cycle. An entry therefore needs one, two
or three cycles in P2 of its own, three when it has a same-half pair and
its write names the register of port 1.

``ready`` of the three collector ports is one register. It is set for the
next cycle only if a request accepted in that cycle would pass P2 without
waiting for the entries ahead of it. The port counts the cycles that those
entries still need for their own conflicts, and it knows whether a forced
grant or a copy's reserved write falls in the next cycle, because both are
planned a cycle ahead.

=============================================== ==========================================
input register in the next cycle                ``ready`` is high in the next cycle if
=============================================== ==========================================
holds an entry (one is accepted now, or the one the P2 entry then needs one cycle at most,
there cannot move on)                           the entry in the input register needs one
                                                cycle, and no forced grant or copy write
                                                falls in that cycle
empty                                           the P2 entry then needs two cycles at most
=============================================== ==========================================

The port then needs no skid entry, and a stall caused by an entry's own
conflict finds nothing behind it. Without the count, a conflict-free read
accepted behind two stalling entries loses two cycles to their work, and a
forced copy read then pushes it to cycle 8 (finding F1 on the model page).
The sustained mix has no such entries, so ``ready`` stays high and the mix
runs at full rate.

Forced grants
^^^^^^^^^^^^^

Three requesters sit below the register pipe: the LSU, the fill path and the
allocator. The allocator's copies and clear writes share one place, because
an allocation waits for compaction and the two never run together. A
requester that has lost four cycles in a row asks for a forced grant, and
gets it three cycles after its fourth lost cycle at the earliest. The losses
are counted a cycle late to keep them off the grant paths, and the grant is
planned one cycle before it takes effect, because the collector port's
``ready`` is a register and must learn of the stall a cycle ahead. One
rotating pointer serves the requesters that ask, and at most one forced
grant is given in any eight cycles.

Every copy read takes the same allowance, whether it was forced or won on
priority, and it counts together with its reserved write two cycles later.
Without this, copies that win on priority in cycles with no register read
would each stall the register pipe with their reserved write, which no limit
covers. A copy's read that was not forced is also granted only when no
requester is waiting for a forced grant, so that it cannot use up the
allowance of a requester that is starving. A requester that starts to lose
therefore gets a grant within 28 cycles (four lost cycles and three turns of
eight cycles).

LSU front end
^^^^^^^^^^^^^

The LSU port takes one request at a time. Its input register is the head of
the sequencer, and its ``ready`` is a register that is low in the cycle
after each acceptance and stays low until the head has loaded its last
access into P2. The port therefore takes at most one request every two
cycles. A conflict-free shared access is loaded into P2 in the cycle after
acceptance and issued in the first cycle whose bank ports it wins. The
sustained mix is two
register reads in opposite halves, one register write and one conflict-free
16-lane shared access every two cycles. With a shared load it uses every read
port over the two cycles, and the register write takes eight of the 32 write
port slots.

For a shared access, the port compares all lanes pairwise as the request
is captured. In each access the sequencer serves, for each bank, the row of
the lowest remaining lane that needs that bank, together with the other
lanes that need the same row. The other lanes are replayed in the next
access. A global request makes its first tag lookup two cycles after acceptance
and then looks up one cache line per cycle. The lanes of a line that hits
are read or written in one access and retired together, so a global load
whose lines all hit costs one cycle for each line it touches after the
first. A load of one line therefore occupies the sequencer for three
cycles. Overlapping one request's last line with the next request's first
would need a second input register of 1,052 bits, which we did not spend. A request with any active lane out of range
makes no bank access. Every request ends with an access that carries its
response through P3 and P4, and an access that needs no bank is granted at
once, so responses leave in order.

Compaction copy
---------------

After a release, every segment above the freed rows moves down, the lowest
segment first, until the segments are packed from row 0 again. A segment
moves row by row in increasing offset order, so the destination row Y is
always free or has already been copied. The moved workgroup keeps running
during the move.

A copy of pool row X to row Y (Y below X) needs no row buffer, because the
data goes from the macro outputs straight into the same banks' write request
registers.

======= ==========================================================================
cycle   copy of row X to row Y
======= ==========================================================================
c       the copy's read of X is granted in all 16 banks
c+1     the macros read row X at the end of the cycle
c+2     the data leaves the macros and is loaded into the write request registers
        of all 16 banks, on the write ports reserved in cycle c. The moved count
        of the segment goes up by one at the end of the cycle
c+3     the macros write row Y at the end of the cycle
======= ==========================================================================

The rules around it are the following.

- No write to row X is granted in cycle c. A copy's read wins on priority
  only when the forced-grant allowance is free and no register read, LSU
  read or write to the moving segment asks for a bank. When the copy's read
  is forced, register writes and LSU stores to the moving segment wait in
  that cycle, which is already the register pipe's forced cycle. The rule
  needs only row X. Holding the whole segment keeps the moved count off the
  grant paths.
- A write to row X (a register write or an LSU shared store) granted in c+1
  missed the copy's read. It is still in its bank's write request register
  in c+2, and the macro performs it on row X at the end of that cycle. The
  arbiter notes in c+1 the banks in which such a write was granted, and in
  c+2 the request crossbar takes the halves under that write's half mask
  from the request register instead of from the macro output, so row Y gets
  the write too. A register write and an LSU store granted together in c+1
  use different banks, and both are merged. A copy is never cancelled.
- Nothing maps to row Y before k goes up, so no write to Y is granted before
  c+3, and every such write reaches the macro after the copy's.
- In c+2 the reservation holds all 16 write ports. Register writes, fill
  beats, LSU stores and clear writes wait one cycle.
- Each moving segment has an old base, a new base and a moved count k.
  Offsets below k use the new base and the others use the old base. Because
  rows are formed in P2, every access that asks for its banks from c+3 on
  uses the new count and finds row Y.

Here is a worked example. A register segment moves down two rows, from base
9 to base 7, and the copy of offset 1 (row 10 to row 8) has its read granted
in cycle c. Three writes to a register of offset 1 are accepted in cycles
c-1 (V), c (W) and c+1 (Z).

======= ============================ ==== ========================================
cycle   copy                         k    writes to offset 1
======= ============================ ==== ========================================
c       read of row 10 granted       1    V in P1, W accepted
c+1     row 10 read                  1    V in P2, row 10, granted
c+2     data into the write request  1    V's data merged into the copy's data.
        registers, k goes to 2 at         W in P2 waits for the reserved ports
        the end of the cycle
c+3     row 8 written                2    W in P2, row 8, granted. Z in P2 in
                                          the next cycle, also row 8
c+4                                  2    row 8 written by W after the copy
======= ============================ ==== ========================================

V reached row 10 after the copy had read it, so only the merge brings it to
row 8. W and Z are mapped in P2 after k has moved and go to row 8 directly.
A read of row 8 granted in c+3 reads at the end of c+4, after the copy's
write at the end of c+3. The pipeline model on the model page checks the
reservation, the merge and the mapping together.

Cache
-----

The cache holds up to n lines (see `How the pool is shared`_), tagged by
``addr[31:7]``, fully associative, with one lookup per cycle. It is
write-through and allocates on global loads only. ``TAG_ENTRIES`` is 32, the
low end of the accepted range of 32 to 64, because that comes nearest the
planned cell count (see `Cells`_).

Tag entries
^^^^^^^^^^^

============ ====================================================================
state        meaning
============ ====================================================================
invalid      holds no line
pending      a miss request has been sent, and the fill has not been written yet
valid        holds the line
============ ====================================================================

A pending entry can also carry a drop-on-fill bit, set by an invalidate or a
shrink. Its fill is still accepted and written, but it leaves the entry
invalid. A load that was waiting for that line looks it up again, misses and
fetches the line afresh.

Misses and fills
^^^^^^^^^^^^^^^^

On a miss, the victim is the first active entry above the previous victim
that is not pending, or the lowest such entry when none lies above it. The
first victim after reset is entry 0. If all active entries are pending, the
miss waits. The block sends a miss request that names the entry and the line
address, using one request credit, and the entry becomes pending. The load
waits at the head of the LSU sequencer until its fill has been written, then
looks the line up again. Because the lanes of each line retire as soon as
that line hits, a load that spans two lines completes even when the cache has
only one row.

The fill buffer holds one line, and L2 holds the one fill credit that goes
with it. Beats are buffered and each is written into the line's row as a
write requester (eight banks, one half each). Once all four beats of a line
are written, the entry becomes valid (or invalid, if drop-on-fill is set),
the fill buffer is freed and ``l2_fill_credit`` pulses. The entry changes state at the end of the cycle after the last
beat's write grant, and the credit pulse comes in the cycle after that, two
cycles after the grant.

One line is enough because the LSU sequencer waits at its head for the fill
of each miss, so at most one miss is outstanding, and a load whose entry got
drop-on-fill waits for that fill before it misses again. A second line would
add 1,024 flops that are never used.

Stores
^^^^^^

A global store looks up one line per cycle. The active lanes whose line is
valid are written into the line's row, and each active lane gets one L2
store request, in lane order. A store to a line whose fill is pending waits
until the fill has been written. Misses and store requests leave the block
in the order in which the LSU requests were accepted.

Invalidate, shrink and growth
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An invalidate clears all valid entries and sets drop-on-fill on each pending
entry, in one cycle. It completes in the next cycle, whatever fills land
later. A fill that finishes on the edge of the clear leaves its entry
invalid too, and so does a miss that picks an entry on that edge, through
drop-on-fill. A lookup that matches a pending entry with drop-on-fill waits
for its fill, then misses. Waiting instead until no entry is valid can last
for ever once a load has refilled a line after the clear (finding F5 on the
model page).

The cache shrinks when an allocation needs rows or a configure packet lowers
the limit. The entries that are no longer active are dropped. The active set
is registered, so an entry stops hitting one cycle after the limit or the
top of the segments changes; a cycle later a valid entry becomes invalid
and a pending entry gets drop-on-fill. A configure packet completes once
no entry at or above the new limit is valid or waits for its fill. The cache
grows, with the new entries invalid, when compaction lowers the top of the
segments or a configure packet raises the limit. The message model on the
model page checks the entry states against the L2 link, including an
invalidate with a fill in flight.

Allocator
---------

The slot table has one line for each of the eight slots.

=================== ====== ===================================================
field               bits   meaning
=================== ====== ===================================================
valid               1      slot allocated
register base       7      first pool row of the register segment
register rows       7      length of the register segment
shared base         7      first pool row of the shared segment
shared rows         7      length of the shared segment
=================== ====== ===================================================

For the segment that is moving, the allocator also holds its new base and
moved count. The table keeps the old base until the last row has been
copied.

Allocation
^^^^^^^^^^

An allocate packet waits until any compaction in progress has finished. It
fits when top plus the register rows plus the shared rows is at most 127,
because row 127 stays with the cache. The register segment is placed at top
and the shared segment right after it. If the new top leaves fewer than n
rows for the cache, the cache gives up its lowest rows as described under
`Invalidate, shrink and growth`_. A row whose entry has a pending fill is
taken only after that fill has landed, because the fill would otherwise
overwrite the new segment.

The check for pending fills must not race a miss. Once an allocation that
fits is taken up, no miss may choose an entry whose rows it takes, and the
pending fills are checked from the next cycle on. Otherwise a miss can pick
such an entry, with the old active count, on the edge of the check (finding
F4 on the model page). The allocator does this by holding the cache. The
LSU sequencer makes no lookup and sends no miss while the hold is on, and
the pending check counts only from the cycle after the hold starts, so a
miss sent on the edge where the hold starts is seen. The segments are
then committed (slot table written, top raised) once no taken entry has a
pending fill and no global access waits in P2. The active count drops a
cycle after the commit, and the hold lasts three cycles beyond it.

The new segments must read zero until written. The allocator therefore
clears all their rows before it completes, one row per cycle from the cycle
after the commit, with a write of zeros to all 16 banks under a full mask.
The clear writes are the lowest write requester and are forced in the
allocator's turn. Because the cache is held, no lookup can hit a taken row
while it is cleared, and a global load that hit the line before the hold has
been granted by then. The slot is marked allocated and the completion
(``done``) is sent after the last clear write has been granted and the hold
has ended.

Release
^^^^^^^

The slot is marked free at the end of the cycle in which the release is
accepted, so accesses accepted after it are out of range. An access accepted
in the same cycle as the release, or earlier, is served normally. The
release completes once no access accepted up to that cycle is still
waiting for its P2 grant, in the register pipe or in the LSU sequencer, and
compaction starts then. Until that point the slot's segments keep their rows. Without the
wait, compaction could move another segment into those rows while an access
accepted before the release still maps to them.

Configure
^^^^^^^^^

A configure packet sets the line limit. A limit of 0 is raised to 1 and a
limit above ``TAG_ENTRIES`` is lowered to ``TAG_ENTRIES``, both with the
status ``limited``, so the cache always keeps at least one line.

Reset
-----

``rst_n`` is synchronous and active low and resets the whole block. It is
the compute unit's reset, so the collectors, the LSU and the dispatcher are
reset with it. All flops that control something are reset. Slots become
free, tag entries invalid and the fill buffer empty, the line limit returns
to ``TAG_ENTRIES``, both credit counts go to zero, the forced-grant counters
and the compaction state are cleared, and all ``ready`` and response
``valid`` outputs go low. Wide data registers are not reset because a reset valid bit qualifies
each of them. The macros keep whatever they hold, which is dead once the
slots are free.

Every clock gate is open from the second cycle of reset on. The gate enable
is the functional enable ORed with a registered copy of the inverted
``rst_n`` (see `Reset distribution`_). No flop behind a gate has a reset,
because all control state, such as the tag valid, pending and drop bits and
the fill buffer's beat counts and entry, sits in ungated flops with a
synchronous reset, so a reset of any length, even one cycle, clears it. The
four-state simulation checks that no control output is unknown after reset.

``rst_n`` goes straight to the flops and the gate enables without a
register in between, because such a register would leave ``ready`` high in
the first cycle of reset. The ``ready`` and ``valid`` outputs are registers,
so they fall one edge after ``rst_n`` is first sampled low. A request
presented at that edge is lost with the rest of the block's state, like any
other request that has no response at reset.

L2 link restart
^^^^^^^^^^^^^^^

The L2 serves all compute units and is not reset with the block, so its
credit counts would disagree with the block's after a reset in mid-traffic.
``l2_link_up`` solves this. It is low during reset, rises in the first cycle
after reset, and the block then grants its one fill credit. While L2 sees
the link low it holds its counts at zero and drops the block's outstanding
misses, and the block ignores fills and request credits. The exact sequence
is in the interface specification (L2 link). The message model on the model
page checks it with misses and fills in flight.

Clocks, modes and test
----------------------

There is one clock, ``clk``, and nothing is asynchronous.

====== ============ ================== =================== ============
mode   period       setup uncertainty  hold uncertainty    ``scan_en``
====== ============ ================== =================== ============
func   937 ps       28 ps              8 ps                low
shift  10 ns        28 ps              8 ps                high
====== ============ ================== =================== ============

Setup and hold are met at SS (0.63 V, 100 C) with OCV, and hold also at FF.
The input and output delays are 375 ps for the collector ports (north),
420 ps for the LSU (south), 470 ps for the dispatcher, reset and test ports
(west) and 515 ps for L2 (east).

All flops are scan flops, on 32 chains from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by location after placement. In the
RTL, ``scan_in`` is not read and ``scan_out`` is tied low. The macros are not
on the chains. While ``scan_en`` is high, the bank wrapper holds ``ren_in``
and ``wen_in`` low. Shifting then neither reads nor writes a macro, and the
shifted request registers cannot present a read and a write of one row.

The clock gates are instantiated in the RTL through ``ulm_clock_gate``,
which wraps ``ICGx2_ASAP7_75t_L`` with ``scan_en`` on its test enable (``SE``).
They sit on the wide register groups (write data, LSU address and store
data, output data, tags and the fill buffer). ``scan_en`` opens them during
shift.

Floorplan and clocking
----------------------

Outline
^^^^^^^

The outline is a 2:1 rectangle with its long edges north and south, at a
starting utilization of 48%. Utilization here is the synthesized netlist's
cell area, with each flop counted as the scan flop that will replace it,
plus the macros' area, over the core area, before the clock tree and
repairs. The core is inset 1.08 um from the die on every side and its height
is a whole number of 0.27 um rows.

The outline was frozen at RTL freeze from the freeze netlist (RTL of commit
3af43b2) at 48% and is given to the flow as numbers. A later netlist moves
the starting utilization, which the floorplan check reports, and never the
outline.

======================= ===========================================
item                    frozen outline
======================= ===========================================
die                     253.260 um x 126.630 um (32,070.3 um2)
core                    (1.080, 1.080) to (252.180, 125.550) um,
                        251.100 um x 124.470 um, 461 rows
starting utilization    47.99% with the freeze netlist
======================= ===========================================

Macro row
^^^^^^^^^

The 16 macros stand in one row across the die, as eight facing pairs, north
of the middle. Each macro has all its signal pins on one long side. Pair k
holds bank k, mirrored so that its pins face east, and bank k+8 with its
pins facing west, across a 5 um routing channel. The pairs stand back to
back with 1 um between them and run west to east in the order k = 0 to 7.
The row is 8 x (2 x 8.36 + 5) + 7 x 1 = 181 um wide (181.27 um once the
offsets are rounded up to whole sites) and 33.6 um high. Its top is aimed at
87.5% of the core height, and its south edge is rounded down to a multiple
of 2.16 um from the die origin, which puts every macro pin on an M4 track.
In the frozen outline the row spans y = 75.60 um to 109.20 um and leaves
about 34.9 um on each side. The row stood at 81% (y = 66.96 um to
100.56 um) until the wiring budget below showed the north band with
horizontal tracks to spare and the south band short of them. Global
routes of the placement gave 28,847 overflows at 81%, 18,189 at 85.5%
and 15,054 at 87.5% (see the run records). The channels and the gaps
beside the macros get placement blockages, because rows there would get no
tap cells.

::

   north edge: collector pins, lanes 2k and 2k+1 above pair k
   +--------------------------------------------------------------+
   |  collector input and output registers, half selects          |
   |     [0|8] [1|9] [2|10] [3|11] [4|12] [5|13] [6|14] [7|15]     |
   |  alloc | LSU sequencer, remapping, arbiter,        | tags,    |
   |        | crossbars, request registers under pairs  | fill     |
   +--------------------------------------------------------------+
   south edge: LSU pins, clk at the middle

The band north of the row (about 16.4 um in the frozen outline) holds the collector port registers
and the half-select muxes, so a register read's return path stays inside its
pair's column. The wider band south of the row (about 74.5 um) holds the LSU
sequencer, remapping, the arbiter, both crossbars' LSU side and the request
registers of each bank, placed under their pair. The allocator sits at the
west end of the south band next to the dispatcher pins, and the tags and fill
path sit at its east end next to the L2 pins. The macros block M1 to M4
only, so signals cross the row on M5 to M7.

Wiring budget
^^^^^^^^^^^^^

Three cuts decide whether the block can be routed: the vertical cut through
the middle of the bank row (x = 126.6 um), which the horizontal layers M2,
M4 and M6 must cross, and the horizontal cuts along the row's north and
south edges, which the vertical layers M3, M5 and M7 must cross. The
macros block M1 to M4, so only M5 to M7 pass over them. The tracks below
are counted from the layers' pitches (M2 and M3 36 nm, M4 and M5 48 nm, M6
and M7 64 nm), less the power grid. Of M2, only half is counted, because
the cells' pins take the rest. The other layers are counted at 90%, which
is what global routing leaves after its layer adjustment. Over the macros
the power grid may take up to a quarter of M5 and a fifth of M7, which
leaves about 3,400 of the 4,880 tracks there.

================================= ========= ======= ======= ======= ==========
cut                               length    M2/M3   M4/M5   M6/M7   usable
================================= ========= ======= ======= ======= ==========
middle, south band                74.5 um   2,069   1,552   1,164   about 3,270
middle, over the macros           33.6 um   0       0       524     about 440
middle, north band                16.4 um   454     340     255     about 720
row's north or south edge, over   134 um    0       2,790   2,090   about 3,400
the macros
same edge, channels and gaps      47 um     1,300   980     730     about 2,700
================================= ========= ======= ======= ======= ==========

The signals that must cross each cut are counted from the data flow, with
every unit placed where the floorplan puts it (collector registers above
their pair, request registers below their bank, LSU lanes under pair l/2,
fill path at the east end).

================================================ ========= ========= =========
signals                                          middle    north     south
                                                 (south    edge      edge
                                                 band)
================================================ ========= ========= =========
bank read data to the half selects               0         1,024     0
bank read data to the LSU select and the copy    see below 0         1,024
collector write data and mask to the request     0         528       528
registers
request registers to the macros (data, mask,     0         0         1,312
rows, enables)
LSU store data to every bank's write select      512       0         0
LSU return select (below)                        512       0         0
fill data from the east end to its pairs         128       0         0
lane compares and lane rows                      about 290 0         0
line pick and L2 store request selects (55       about 440 0         0
bits from every lane to the east end)
collector addresses, arbitration, control        about 300 about 100 about 100
total                                            about     about     about
                                                 2,180     1,650     2,960
usable                                           3,270     6,100     6,100
================================================ ========= ========= =========

The LSU return select is the line that decides the middle cut. Each lane bit
selects one of 32 words, and the words come from all eight pairs. Written as
one flat 32-to-1 AND-OR, synthesis is free to group the 32 words in any
order, and grouping them by word index pairs words of banks 0 to 7, which
lie across the whole row. Every lane bit can then cross the middle several
times (up to 16 words of the other half each), so the flat select alone
can ask for up to 8,192 tracks (512 lane bits x 16) across a cut that holds
about 3,300.
The select is therefore built in the order of the row. Each group of two
neighbouring pairs ORs its eight words beside the banks, the four group
results are ORed in a tree whose two halves meet once, and the group and
tree nets are kept through synthesis. Each lane bit then crosses the middle
once, 512 in all. The select is the same function as before, with one
more level of logic than the flat tree. A select kept at each pair and
ORed in a tree of neighbours was tried as well. It took 4,700 more cells
in synthesis and routed worse (20,566 against 18,189 overflows in the
global route of ``3_place`` at a 10% layer adjustment), so groups of two
pairs stay.

Measured on a placed database with the row at 85.5%, 2,050 to 3,200 nets
cross the vertical cuts through the south band (2,900 at the middle), more
than the 2,180 counted above, and 280 to 620 cross those through the north
band, which at 87.5% holds about 720. Each broadcast
(the LSU store data above all) is split by buffers into trees whose
branches run side by side, and each branch crosses the cut. The runs
records give the counts and the global routes that decided the row's
position and the select.

The channels are the tightest spot at the row's edges. Each channel carries
the pins of two banks (2 x 210: 64 read data, 64 write data, 64 mask, two
rows of 7, two enables and two clocks), and its 5 um hold about 320 vertical
tracks. The read data leaves north and south, the rest comes from the
south, so the macros' M6 over the banks is kept for their escape, and the
power grid over the banks takes no more than about a quarter of M5 and a
fifth of M7.

Pins and power
^^^^^^^^^^^^^^

===== ============================================= ==========
edge  pins                                          layers
===== ============================================= ==========
north operand collectors                            M5, M7
south load-store unit, ``clk`` at the middle        M5, M7
west  dispatcher, ``rst_n``, ``scan_en``, scan      M4, M6
east  L2                                            M4, M6
===== ============================================= ==========

The collector pins of lanes 2k and 2k+1 lie on the north edge above pair k,
and the LSU pins of lanes 2k and 2k+1 on the south edge under pair k, both
in lane order. The narrow control pins of both interfaces sit in a window at
the middle of their edge.
Signals route up to M7. The power grid uses M1 and M2 rails along the cell
rows, M5 straps (which also reach the macros' M4 power pins), M6 and M7
straps, and an M8 and M9 mesh, with the block's supply pins on M9. M8 and M9
carry power only. Static IR drop must stay within 2% per rail with 1.8 mW in
each macro.

The block uses LVT cells, and the budgets below assume them. SLVT cells are
used where repair needs them and for the clock tree's buffers, within the
specification's 25% of cells.

Clock tree
^^^^^^^^^^

``clk`` enters at the middle of the south edge. The sinks are all flops and
the 32 macro clock pins (``rclk`` and ``wclk`` of each bank). The tree's
targets at SS are 320 ps of insertion delay and a 70 ps spread over all sinks
together, against the specification's 350 ps and 80 ps, in both modes.

About 8,700 of the 10,100 flops sat behind the RTL's 79 clock gates (75
since the fill buffer holds one line, and 9,100 flops in all), some of
which drive over 500 flops. The tree builder puts every gate on a tree of
its own and then builds a subtree below each gate, and it balances the two
only in steps of a whole delay buffer. With the gates as written, the first
trial had 480 ps of insertion and 162 ps of spread at SS. So each gate is
copied after global placement, and each copy takes at most 24 flops within
16 um (width plus height) and stands at their centre. The copies are SLVT
``ICGx4``, which take 28 to 37 ps at SS and scale from SS to FF as the tree's
SLVT buffers do. A copy drives its flops directly and is a leaf of the tree,
so it is clocked only about 30 ps ahead of its flops, which its enable path
would otherwise lose.

The tree starts at one root buffer beside the ``clk`` pin, because the
port's own driver would otherwise carry the trunk up to the core's centre
(about 50 ps at SS). Below it stand six trees, for the gate copies and for
the free-running flops apart, in the regions south, north, east and west of
the bank row. The tree builder builds each as an H-tree without sink
clusters and without its own latency balance, and the flow then moves
sinks more than 20 um from their driver to a nearer net of the same kind,
re-centres leaf drivers on their sinks and pads the top of a tree that
arrives early. Clock wires are estimated on M4 in every step, which came
within 3 ps on average of the second pass's extracted tree.

Each bank gets an SLVT ``BUFx12f`` beside its clock pins, which is built
into the tree as a sink of its region, so the macro clock pins take part in
the same balance as the flops. We do not clock the macros early to gain
setup time. An offset built from clock buffers shrinks by about 1.7 times
from SS to FF (a lightly loaded ``BUFx2`` is about 28 ps at SS and 16 ps at
FF), so an offset that is large enough at SS no longer covers the macros'
hold time at FF and breaks the skew limit as well. Hold at the macro inputs
is closed with buffers instead (see `Hold buffers`_).

The macros' outputs change no earlier than about 200 ps after their clock,
so the paths from the macros into the return crossbar have no hold risk.
The hold risk is on the 1,312 paths from the request registers into the
macros.

Sizes and margins
-----------------

The macro's Liberty exists only at the typical corner (0.7 V, 25 C). Every
figure below that uses its 218 ps clock-to-output, its 50 ps setup and hold,
or its power is an estimate, and so are all figures that come before the
first synthesis. The measured figures come from the trial placement
(``make place`` at 32 tag entries, on RTL from before commit 4a32128) and
are named as such. The first full pass through scan, the clock tree,
routing and the sign-off run is recorded in the project's run records, and
its figures are not repeated here.

In the tables, a logic level at SS is taken as about 35 ps, a flop's clock
to output as 80 ps, its setup as 30 ps, and a repeated wire on M5 to M7 as
0.5 ps per um. A cycle at SS leaves 909 ps (937 ps less 28 ps of setup
uncertainty).

Register read by stage
^^^^^^^^^^^^^^^^^^^^^^

===== ================================================= ========== ===========
cycle path                                              used (ps)  limit (ps)
===== ================================================= ========== ===========
0     north pin to input register                       about 60   534
1     slot table (16 to 1) and 7-bit limit compare      about 300  909
2     arbitration and request crossbar (below), with    about 700  909
      the row add beside the arbitration
3     request register to macro pins, with three hold   about 240  909
      buffers and the macro's 50 ps setup
4     macro, half select, wire to the north band        about 370  909
5     output register to north pin                      about 90   534
===== ================================================= ========== ===========

The port cycles have 937 - 375 - 28 = 534 ps, because the collectors take
375 ps on their side of the north edge.

P2 path
^^^^^^^

============================================== ==========
item                                           ps at SS
============================================== ==========
clock to output of the P2 register             80
arbitration, 6 levels                          210
grant fanout, 3 buffer levels                  105
request crossbar, 5 levels                     175
wire, up to 100 um                             50
setup of the request register                  30
OCV, 5% of the above                           30
total                                          680
============================================== ==========

This is about 700 ps of the 909 ps, with about 200 ps of margin. The row
(slot table select, old or new base by the moved count, 7-bit add) is
formed beside the arbitration and reaches the crossbar's row select at about
the same time as the grants, so it adds little to the path.

The LSU's grant is the last of the grants to form: it waits for the
register ports' and the fill's asks, and it comes from the arbitration
beside the row to the LSU's attempt registers under it and back. The
request crossbar therefore takes the LSU as the default source of each
bank's write row, half mask and data and of its read row: the LSU's fields
are selected whenever no other source is granted to the bank, and the
registers load only when some source is. The sources are one-hot, so this
selects the same value in every cycle in which a register loads, and the
LSU's grant reaches only the banks' read and write enables, the write clock
gates and the read row registers' load enables, instead of every write data
bit. (The release run's worst setup
paths at SS, -682.9 ps, ran from the LSU's attempt banks through its grant
into the 1,024 write data selects.)

The LSU sequencer's access register (the P2 fields: row offsets, half
masks, word selects, store data, tag) loads through two clock gates. Their
enable is "the access register is free and a request is at the head"
(``att_free && head_valid``, and ``is_store`` for the store data), not
whether an access or a response token is loaded in this cycle. Every cycle
that loads one opens the gates (an RTL assertion checks it), and in the
other cycles with the gates open the register is empty in the next cycle,
so nothing reads the fields. The enable then waits only for the LSU's grant,
and not for the sequencer's next-state logic and limit checks behind the
load, which were the sixth pass's worst tree-step paths (-92.8 ps into the
gate copies' enables, runs/sixth_pass.rst).

The trial placement reports a worst setup slack of -6.6 ps (total -6.9 ps)
at SS after placement repair, with 13.2% of the cells SLVT. This is before
the clock tree and routing, and the macro paths in it rest on the
typical-only Liberty.

P4 path
^^^^^^^

The longest P4 path is the LSU return, from any bank to any lane register.
The word selects of each lane are decoded in P3 and registered one-hot (16
lanes x 32 half-bank words, 512 flops), so each select register can sit
beside the bank whose word it selects and no decode lies in P4. With the
selects registered as 5-bit words, the decode crossed three long wires
between the LSU's registers and the banks and was the worst setup path of
the sixth pass's route (-125.1 ps at SS, runs/sixth_pass.rst).

================================================ ==========
item                                             ps at SS
================================================ ==========
macro clock to output, 218 ps typical plus 10%   240
32-to-1 word select in row order (see            215
`Wiring budget`_), one level more than a flat
select
wire, up to 230 um (bank 15 to lane 0's          115
register under pair 0)
setup of the output register                     30
skew between macro clock pin and output register 35
OCV on logic and wire, 5%                        16
total                                            651
================================================ ==========

The path leaves about 260 ps of margin, so the macro's real clock-to-output
at SS may reach about 500 ps before the path fails.

Hold buffers
^^^^^^^^^^^^

The request registers hold 82 bits for each bank (two addresses of 7 bits,
two enables, 64 data bits and a two-bit half mask), 1,312 in all. At FF the
hold at a macro input needs the following.

=========================================================== ==========
item                                                        ps at FF
=========================================================== ==========
macro hold plus hold uncertainty, 50 + 8                    58
macro clock pin later than its request register, up to      20
less the request register's clock to output                 -35
delay to add                                                43
=========================================================== ==========

A ``BUFx2`` at FF adds about 16 ps, so each bit needs about three buffers,
about 4,000 cells and 290 um2. The scan paths need about 2,200 more, one scan
link in four. At 0.073 um2 a buffer, the 6,200 hold buffers take about
450 um2, under 5% of the cell area against the specification's 10%. The
trial clock tree and hold repair on the placed trial database predict
5,198 hold buffers, without scan chains. The hold report of the real clock
tree does not exist yet.

Cells
^^^^^

The flops outside the tags come to about 7,900.

=================================================================== ======
flop group                                                          flops
=================================================================== ======
bank request registers, 16 x 82                                     1,312
collector output registers, 2 x 520                                 1,040
LSU response register                                               520
collector input registers (two reads of 18, one write of 540)       576
register write data and mask in P2                                  528
read rows and tags from P2 to P4                                    90
LSU return word selects in P4, one-hot, 16 x 32                     512
LSU input register                                                  1,052
LSU lane rows, banks and halves in P2 (16 x 12), lane done mask     208
fill buffer, one line of 1,024 bits, with entry and beat state      1,046
slot table and moving segment                                       280
dispatcher, L2 port, arbiter and other control                      260
total                                                               7,424
=================================================================== ======

Before synthesis, the cells as placed with 64 tag entries were estimated
as follows.

=================================================================== ======
group                                                               cells
=================================================================== ======
flops outside the tags                                              7,900
tag entries, 64 x about 88 (28 flops, 25-bit compare, update)       5,600
LSU return crossbar, 512 bits x 14 (32-to-1 select)                 7,200
bank write data crossbar, 1,024 bits x 9 (20 sources a bit)         9,200
register half select, 1,024 bits                                    1,000
bank address and enable select, 16 banks x 16 bits x 9              2,300
LSU lane compare, 120 lane pairs x 15                               1,800
remapping and limit checks                                          800
arbiter, allocator, fill, L2 port and control                       3,000
clock gates                                                         200
scan netlist                                                        39,000
hold buffers                                                        6,200
clock tree, fanout and wire repair                                  7,800
as placed                                                           53,000
=================================================================== ======

The crossbar figures are the fewest cells a bit with the kit's usable
cells. The repair figure is the remainder and the least certain line. Each
tag entry is about 88 cells, so 32 entries give about 50,200 cells as placed
by this estimate.

The estimate above was too low by almost half. The table below compares
it unit by unit with ``scripts/unit_cells.sh``, which synthesizes each unit
alone with the flow's libraries (RTL of commit 73670ff, 32 tag entries).
Units synthesized alone have no buffers for timing, and the sum differs a
little from the block, which is synthesized flat.

============================ ======== ======= ===================================================
unit                         cells    flops   against the estimate
============================ ======== ======= ===================================================
request crossbar and         17,988   1,313   estimated 12,800 (write data select 9,200, address
request registers                             and enable select 2,300, request registers 1,312).
                                              The LSU store select (16 lanes into each of 32 bank
                                              halves) takes about 16 cells a bit in place of 9
return crossbar              13,270   0       estimated 8,200 (LSU select 7,200, half select
                                              1,000). The LSU select takes about 23 cells a bit
                                              in place of 14
LSU sequencer                13,214   3,016   estimated 3,600 (input, lane row and response
                                              registers 1,780, lane compares 1,800). The
                                              per-bank views of the served lanes (32 halves x 16
                                              lanes), the global line pick and the L2 store
                                              select were not in the estimate
collector port               4,927    2,244   registers estimated at 2,234, logic not estimated
                                              on its own
tags                         3,460    967     estimated 2,800 (32 x 88)
allocator                    2,770    360     within the estimate's 3,000 for the allocator,
arbiter                      573      57      arbiter, fill path, L2 port and control, which
fill path                    1,719    1,067   these four exceed by about 2,400
L2 port                      361      72
remapping                    2,248    0       estimated 800
sum                          60,530   9,096   the estimate's scan netlist, 36,200 at 32 entries
============================ ======== ======= ===================================================

Only the crossbars and the LSU sequencer were read against the RTL for the
reason of the difference. The other rows give the difference alone.

The flow then adds buffers. In the placement of the wiring probes (see the
run records, probe C) the block was synthesized flat to 75,868 cells, of
which 9,744 were synthesis buffers. These are taken out at the floorplan
(10,285 removed), and timing-driven placement and repair put about 18,000
buffers back where the wires need them, so the placed block has 84,436
cells plus 2,982 taps. The second pass added about 1,500 clock tree
buffers and 7,902 hold buffers to a placement of the same size.

The block's own size is therefore about 94,000 cells as routed, without
taps and fill (2,982 taps on top), and this replaces the planned 50,000.
It breaks down as about 60,000 cells of logic and flops, about 18,000
buffers for the wires, about 1,500 clock buffers and about 8,000 hold
buffers. The specification's ceiling of 100,000 cells stays above it.
Nothing was padded and no function was cut to reach it. Three groups of
flops that look redundant were kept, because each serves the throughput or
the cycle:

- The LSU store data register in P2 (``att_data``, 512 flops) holds the
  last access's data while the request register already takes the next
  request. Without it, the next request waits for the grant, and a shared
  access every two cycles becomes one every three.
- The lane compares captured with the request (240 flops) keep 120
  compares out of the P1 serve-set logic, which is one of the long P1
  paths.
- The collector write data in P1 (512 flops) holds a write while the input
  register takes the next one. A write every two cycles would otherwise
  need the pipe to stall.

Area and outline
^^^^^^^^^^^^^^^^

Before synthesis the area was estimated as follows. A scan flop
(``SDFHx1``) is 0.3645 um2, and the other logic cells average about
0.15 um2.

=========================================== =============== ===============
item                                        64 entries      32 entries
=========================================== =============== ===============
scan flops                                  9,740 (3,550)   8,840 (3,220)
other cells of the scan netlist             29,300 (4,400)  27,300 (4,100)
scan netlist area, um2                      7,950           7,320
macros, 16 x 8.36 um x 33.6 um, um2         4,494           4,494
core at 48%, um2                            25,900          24,610
core, 2:1                                   228 x 114 um    222 x 111 um
=========================================== =============== ===============

The figures in parentheses are areas in um2. The frozen outline (see
`Outline`_) instead follows from the freeze netlist. Its core of
251.100 um x 124.470 um is 31,254 um2, so the 47.99% starting utilization
stands for about 15,000 um2, of which about 10,500 um2 is cells (flops
counted as scan flops) and 4,494 um2 is macros. The fill buffer of one line
took out 1,043 flops, and the same outline now starts at 46.63% (synthesis
of the working tree that followed the freeze, ``make floorplan``).

Pins
^^^^

===== ===================================================================== =======
edge  pins                                                                  count
===== ===================================================================== =======
north two read requests (19 each), two read returns (520 each), one write   1,619
      (541)
south LSU request (1,053), LSU response (520), ``clk``                      1,574
west  dispatcher (83), ``rst_n``, ``scan_en``, 32 scan inputs and outputs   149
east  L2 requests and credits (66), fills (265), fill credit, link state    333
===== ===================================================================== =======

With pins on every second track of both layers, the frozen outline's
251 um edge takes about 4,560 pins (M5 at 48 nm and M7 at 64 nm pitch) and
its 124 um edge about 2,270 (M4 at 48 nm and M6 at 64 nm). The north edge is
therefore about 36% full.
Above each macro pair, the 194 pins of its two lanes (read data of both
ports, write data and two mask bits) use about half of the 23 um they have.

Power
^^^^^

The macros take 16 x 1.8 = 28.8 mW, the specification's figure. The logic is
estimated at about 40 mW at TT under the sustained mix. About 15 mW of that is
the clock (9,700 flops at about 1.5 fJ each per cycle with their share of the
tree), and about 25 mW is the data path. The total of about 69 mW draws about
100 mA at 0.7 V. The IR drop limit of 2% is 14 mV per rail at 0.7 V. The logic
figure is replaced by the one from the workload run's activity once it exists.

Insertion delay
^^^^^^^^^^^^^^^

The farthest sinks, at the north corners, are about 124 um across and 123 um
up from the ``clk`` pin in the frozen outline. About seven buffer levels at
40 ps each at SS, plus the root wire, give the 320 ps target for insertion
delay, 30 ps below the
specification's 350 ps. The 70 ps spread target leaves 10 ps to the
specification's 80 ps for the macro clock pins' join and for routing.

Reset distribution
^^^^^^^^^^^^^^^^^^

``rst_n`` arrives 470 ps into the cycle on the west edge and must reach all
reset flops across the die in 937 - 470 - 28 = 439 ps. A buffer tree of
about six levels (210 ps) and 250 um of wire (125 ps) fits in that.

That leaves no room for logic after the tree, so ``rst_n`` must meet each
flop at the reset gate of its D input and nowhere earlier. The RTL keeps the
next state of every reset flop as a net of its own (the ``keep``
attribute) and leaves the three state machines in their own encoding, so
synthesis cannot fold ``rst_n`` into the next-state logic.
Without it, the trial placement of commit 4a32128 took ``rst_n`` through 11
levels to ``u_alloc.taken_waits`` and missed setup there by 41 ps.

The clock gates' enables do not get ``rst_n`` itself. A gate samples its
enable ahead of the flops' edge, by the gate's own delay and the buffer
below it (about 65 ps after the tree), and its setup time is about 70 ps at
SS, so ``rst_n`` would have about 230 ps to cross the die. Each gate
registers ``rst_n`` instead and is held open from the second cycle of reset
and in the cycle in which reset ends. No flop behind a gate has a reset, so
this opening only lets data registers load values that nothing reads yet.
