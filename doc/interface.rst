Jonkoping-ULM interface
=======================

The block ``ulm`` is the unified local memory of one quarter of a compute
unit. Every port is synchronous to the rising edge of ``clk``. This page
gives what can be seen at the ports: signals, packet formats, timing and the
outcome wherever two requests meet on one address or resource. The
specification gives the reasons behind these rules.

Conventions
-----------

A request port transfers when ``valid``, ``ready`` and ``rst_n`` are all
high at a rising edge of ``clk``. That cycle is the acceptance cycle.
``ready`` is driven from a register and does not depend on ``valid`` in the
same cycle. ``valid`` must not wait for ``ready``, and the payload must be
stable while ``valid`` is high and ``ready`` is low. Response ports have no
``ready``. They carry one response in each cycle in which ``valid`` is high.

A lane is one of 16 work items. Lane ``l`` owns bits ``32*l+31`` to
``32*l`` of every 512-bit data bus, bit ``l`` of every 16-bit mask and, on
``lsu_req_addr``, the 32-bit byte address in bits ``32*l+31`` to ``32*l``.

Reset
-----

``rst_n`` is synchronous and active low and resets the whole block. Reset
ends at the first rising edge of ``clk`` at which ``rst_n`` is sampled high.
Outputs come from registers, so they follow ``rst_n`` one edge late. In the
cycle in which ``rst_n`` first falls, a ``ready`` or response ``valid`` may
still be high, but no transfer takes place at that edge, because ``rst_n``
is low, and a response in that cycle must be ignored. From the first edge
at which ``rst_n`` is sampled low until reset ends, every ``ready`` output,
every response ``valid`` and ``l2_link_up`` are low. When reset ends, the
block behaves as after a power-up: all slots are free, the cache holds no
valid line, the cache line limit is ``TAG_ENTRIES``, and both L2 credit
counts are zero. An access presented in the first cycle after reset is
accepted in that cycle on the operand collector ports, the LSU port and the
dispatcher port, because their ``ready`` outputs rise at the edge that ends
reset.

Requests accepted before ``rst_n`` falls and not yet answered get no
response. A reset in mid-traffic loses every register, shared memory and
cache content. The L2 is not reset with the block (see `L2 link`_).

Ports
-----

Operand collectors (north edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======================== ===== ===== ==============================================
port                     dir   width meaning
======================== ===== ===== ==============================================
``oc_rd0_valid``         in    1     read request on read port 0
``oc_rd0_ready``         out   1     read port 0 can accept
``oc_rd0_wg``            in    3     slot of the workgroup
``oc_rd0_reg``           in    8     register row
``oc_rd0_tag``           in    6     tag returned with the data
``oc_rd1_*``             both        as ``oc_rd0_*``, for read port 1
``oc_rdata0_valid``      out   1     read data for port 0
``oc_rdata0_tag``        out   6     tag of the request
``oc_rdata0_err``        out   1     request was out of range (data is zero)
``oc_rdata0_data``       out   512   16 lanes of 32 bits
``oc_rdata1_*``          out         as ``oc_rdata0_*``, for read port 1
``oc_wr_valid``          in    1     register write request
``oc_wr_ready``          out   1     write port can accept
``oc_wr_wg``             in    3     slot of the workgroup
``oc_wr_reg``            in    8     register row
``oc_wr_mask``           in    16    lanes written
``oc_wr_data``           in    512   16 lanes of 32 bits
======================== ===== ===== ==============================================

Load-store unit (south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======================== ===== ===== ==============================================
port                     dir   width meaning
======================== ===== ===== ==============================================
``lsu_req_valid``        in    1     LSU request
``lsu_req_ready``        out   1     LSU port can accept
``lsu_req_op``           in    2     operation (table below)
``lsu_req_wg``           in    3     slot of the workgroup
``lsu_req_tag``          in    6     tag returned with the response
``lsu_req_mask``         in    16    active lanes
``lsu_req_addr``         in    512   16 lane byte addresses of 32 bits
``lsu_req_data``         in    512   16 lanes of store data
``lsu_resp_valid``       out   1     response
``lsu_resp_tag``         out   6     tag of the request
``lsu_resp_err``         out   1     request faulted and did nothing
``lsu_resp_data``        out   512   load data (zero for stores and inactive lanes)
======================== ===== ===== ==============================================

====== ============= =====================================================
``op`` name          action
====== ============= =====================================================
0      shared load   read one 32-bit word of shared memory for each lane
1      shared store  write one 32-bit word of shared memory for each lane
2      global load   read one 32-bit word of global memory through the cache
3      global store  write one 32-bit word of global memory, through to L2
====== ============= =====================================================

Dispatcher (west edge)
^^^^^^^^^^^^^^^^^^^^^^

======================== ===== ===== ==============================================
port                     dir   width meaning
======================== ===== ===== ==============================================
``disp_valid``           in    1     packet
``disp_ready``           out   1     the block can accept a packet
``disp_data``            in    64    packet (formats below)
``disp_resp_valid``      out   1     completion of one packet
``disp_resp``            out   16    completion code
======================== ===== ===== ==============================================

L2 (east edge)
^^^^^^^^^^^^^^

======================== ===== ===== ==============================================
port                     dir   width meaning
======================== ===== ===== ==============================================
``l2_req_valid``         out   1     request to L2 (one credit spent)
``l2_req``               out   64    request (formats below)
``l2_req_credit``        in    1     one request credit returned by L2
``l2_fill_valid``        in    1     one fill beat
``l2_fill_entry``        in    6     tag entry of the line, as sent in the miss
``l2_fill_beat``         in    2     beat number
``l2_fill_data``         in    256   bytes ``32*beat`` to ``32*beat+31`` of the line
``l2_fill_credit``       out   1     one fill credit granted to L2
``l2_link_up``           out   1     the link is up (see `L2 link`_)
======================== ===== ===== ==============================================

Clock, reset and test
^^^^^^^^^^^^^^^^^^^^^

======================== ===== ===== ==============================================
port                     dir   width meaning
======================== ===== ===== ==============================================
``clk``                  in    1     core clock, south edge
``rst_n``                in    1     synchronous reset, active low, west edge
``scan_en``              in    1     scan shift enable, west edge, low in use
``scan_in``              in    32    scan chain inputs, west edge
``scan_out``             out   32    scan chain outputs, west edge
======================== ===== ===== ==============================================

``scan_en`` must be low in functional operation. In the RTL, ``scan_in`` is
not read and ``scan_out`` is zero. The chains are stitched in the layout.
While ``scan_en`` is high the banks are neither read nor written, so a scan
shift leaves the pool's contents unchanged. After a scan shift the block must
be reset before functional use.

Storage and address mapping
---------------------------

The pool is 128 rows of 128 bytes. A row is spread over 16 banks of 64 bits,
and each bank word has two 32-bit halves. Each of the eight slots owns a
register segment and a shared segment, each a run of whole pool rows, set
at allocation. The cache owns the rows from row 127 downwards.

================ =========================================================
access           location
================ =========================================================
register ``r``   pool row ``base_R + r[7:1]``, bank ``8*r[0] + l[3:1]``,
lane ``l``       half ``l[0]``
shared byte      pool row ``base_S + a[13:7]``, bank ``a[5:2]``,
address ``a``    half ``a[6]``
cache line       tag entry ``i`` owns pool row ``127 - i``. Byte ``o`` of
                 the line is in bank ``o[5:2]``, half ``o[6]``
================ =========================================================

A register read or write is in range when its slot is allocated and
``r[7:1]`` is below the slot's register rows. A shared access is in range for
an active lane when the slot is allocated, ``a[1:0]`` is zero, ``a[31:14]``
is zero and ``a[13:7]`` is below the slot's shared rows. A global access is
in range for an active lane when ``a[1:0]`` is zero.

Register accesses
-----------------

The three collector ports share one register pipe, so ``oc_rd0_ready``,
``oc_rd1_ready`` and ``oc_wr_ready`` are always equal. The reads and the
write accepted in one cycle are performed in that order: both reads see the
register contents from before that cycle's write.

A read accepted in cycle 0 returns on its ``oc_rdataN`` port in cycle 5 when
nothing delays it, and never later than cycle 7 unless it is the read on
port 1 of a same-half pair. Two reads of one cycle whose register rows are
both even or both odd form a same-half pair and use the same eight banks.
This bank conflict makes the read on port 1 wait one cycle, and the whole
register pipe stalls with it. The read on port 0 keeps the seven-cycle
bound. Each port returns its responses in the order in which it accepted
them, and a pair accepted together may return in different cycles. To keep the
seven-cycle bound for later reads, ``ready`` can also be low while an
accepted entry still has to wait for its own conflict.

A read out of range returns ``err`` high and zero data. A write out of range
is dropped. Lanes whose ``oc_wr_mask`` bit is low keep their old contents.

Every read returns the value of the latest write to that register row and
lane that was accepted before it, or accepted in an earlier cycle than it.
This holds while the register segment is being moved by compaction.

LSU accesses
------------

The LSU port takes one request at a time into the lane sequencer and answers
every request exactly once, in acceptance order, on ``lsu_resp_*``. Lanes
whose ``lsu_req_mask`` bit is low do nothing and return zero.

If any active lane is out of range, the request does nothing and its
response has ``err`` high and zero data.

Shared memory
^^^^^^^^^^^^^

Active lanes whose words lie in different banks, or in the same bank and the
same row, are served in one access. Each extra row needed in one bank costs
one cycle, so a request whose lanes need at most ``k`` rows in any bank takes
``k`` accesses. Whatever the collectors send, a shared request of ``k``
accesses is answered within 61 + 29 (``k`` - 1) cycles of acceptance,
because its first access can wait for the previous request's last access.
When two active lanes of a shared store write the same word, the
higher-numbered lane's data is written.

Shared accesses of the LSU are performed in acceptance order. A shared load
returns the latest shared store accepted before it. Register accesses and
shared accesses never touch the same storage, so their relative order is
free.

Global memory and the cache
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cache holds lines of 128 bytes, tagged by ``addr[31:7]``. It is
write-through and allocates on global loads only.

A global load is served one line at a time, one tag lookup per cycle. The
lanes of a line that hits are read and retired together. When a line misses,
the sequencer sends a miss request to L2, waits until the fill has been
written into the line's row, and looks the line up again. The response is
sent when every active lane has been retired.

A global store writes the active lanes whose line is valid in the cache into
that line, and sends one store request for each active lane to L2, in lane
order. When two active lanes write the same word, both store requests are
sent in lane order, so the higher-numbered lane's data is the last written
in L2 and in the cache. A store to a line whose fill is pending waits until
the fill has been written. The response is sent once every store request of
the access has been sent to L2. L2 requests (misses and stores) leave in the
order in which the LSU requests were accepted, and L2 must perform them in
that order, so a later miss fetches a line that holds every earlier store.

The block keeps no coherence with other compute units. The dispatcher's
invalidate packet drops every line (see `Dispatcher packets`_).

Dispatcher packets
------------------

``disp_data[63:60]`` gives the packet kind. One packet is handled at a time.
``disp_ready`` is low from the cycle after acceptance through the cycle in
which the packet's completion is sent on ``disp_resp``, and high again in
the next cycle.

========= =========== ========================================================
kind      name        fields
========= =========== ========================================================
1         allocate    ``[2:0]`` slot, ``[14:8]`` register rows (pool rows),
                      ``[22:16]`` shared rows (pool rows)
2         release     ``[2:0]`` slot
3         configure   ``[6:0]`` cache line limit
4         invalidate  none
========= =========== ========================================================

Other bits are ignored. ``disp_resp`` holds the packet kind in ``[15:12]``,
a status in ``[11:8]`` and in ``[2:0]`` the slot for allocate and release,
or zero for every other kind.

====== ============ ===========================================================
status name         when
====== ============ ===========================================================
0      done         the packet has taken effect
1      busy         allocate to a slot that is allocated, whether or not the
                    rows would fit
2      no space     allocate whose rows do not fit beside one cache row
3      not found    release of a free slot
4      bad kind     any other kind, no effect
5      limited      configure with a limit of 0 or above ``TAG_ENTRIES``,
                    which was set to 1 or ``TAG_ENTRIES``
====== ============ ===========================================================

Allocate places the slot's register segment, then its shared segment, at
the top of the packed segments, which start at row 0. It may wait for a
compaction in progress to end, and for a pending fill on a cache row that
it takes. The cache gives up its lowest rows as needed, but never row 127,
so segments end at row 126. If the two segments do not fit, the packet
returns ``no space`` and changes nothing. A segment of zero rows is allowed.
Accesses to the slot accepted before the cycle in which ``done`` is sent are
out of range. Those accepted in that cycle or later are served as for an
allocated slot, and every register row and shared word of it reads zero
until written.

Release frees the slot. Accesses to the slot accepted up to the release's
cycle complete normally, and later ones are out of range. The completion
waits until every access accepted up to that cycle, of any slot, has been
granted its banks, so it can wait for a global load's fill. The rows are
returned to the free space by compaction, which moves the segments above
them downwards while their workgroups keep running. The dispatcher sees no
compaction, except that an allocate may wait for it.

Configure sets the largest number of cache lines and drops the lines above
the new limit. The completion is sent once no line above the new limit is
valid or pending. That is five cycles after acceptance at the earliest, and
later while a fill above the limit is outstanding.

Invalidate drops every cached line. A line whose fill is still pending is
marked so that its fill is accepted but leaves the line invalid; a load
waiting on it misses again and fetches the line afresh. The lines are
cleared in the cycle after acceptance, so the completion comes two cycles
after acceptance. A fill that finishes on the edge of the clear is cleared
with the others.

L2 requests and fills
---------------------

================= ======== =============================================
request           bits     value
================= ======== =============================================
miss              [63:62]  ``01``
                  [37:32]  tag entry that the fill must name
                  [24:0]   line address ``addr[31:7]``
store             [63:62]  ``10``
                  [61:32]  word address ``addr[31:2]``
                  [31:0]   data
================= ======== =============================================

Other bits are zero. A fill brings the four beats of one line, beats 0 to 3
in that order, each beat on its own cycle with any gap, and the beats of two
lines are never interleaved. Byte ``32*beat+i`` of the line is in bits
``8i+7`` to ``8i`` of ``l2_fill_data``, so each 32-bit word lies as on the
lane buses. The data of a store request is the lane's word unchanged. The
block writes each beat into the line's row and pulses ``l2_fill_credit`` for
one cycle once the line is written, which gives that fill buffer entry back
to L2.

L2 link
-------

Both credit counts are kept by their sender and start at zero. The block
has ``L2_REQ_CREDITS`` (4) request credits at most and a fill buffer of one
line.

============================= ==========================================================
event                         behaviour
============================= ==========================================================
reset                         from the first edge at which ``rst_n`` is sampled low,
                              ``l2_link_up`` is low and the block sends no request.
                              The block ignores ``l2_fill_valid`` and
                              ``l2_req_credit`` in every cycle in which
                              ``l2_link_up`` is low, which includes the
                              cycle after ``rst_n`` is first sampled low.
first cycle after reset       ``l2_link_up`` rises. Its request credit count is zero.
the cycle that follows        ``l2_fill_credit`` pulses once, granting the fill buffer
link up                       L2 grants up to four request credits by ``l2_req_credit``
                              pulses, one in each pulse, and one more after each request
                              that it has taken in
============================= ==========================================================

While ``l2_link_up`` is low, L2 must hold both of its counts at zero, drop
every outstanding miss of this block, and ignore ``l2_fill_credit``.
It counts fill credits only while the link is up. Because ``l2_link_up``
comes from a register, L2 can still take a request or a fill credit in the
cycle in which ``rst_n`` first falls. It treats them as usual and drops the
miss when it sees the link low. Stores that L2 has taken in are performed in
order, before any later request. So a reset in mid-traffic discards the
fills in flight on both sides, and the first miss after reset is served
normally.
