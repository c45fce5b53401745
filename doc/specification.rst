cfgseq block specification
==========================

``cfgseq`` is the in-band configuration sequencer of a four-pipe switch. Host
writes arrive as batches of 128-bit flits, are queued, copied into per-pipe
staging, and placed by one injector per pipe into the gaps that each pipe head
announces. Barriers are tracked across the four pipes, and one completion per
batch goes back to the host. The block is closed flat in ASAP7 at 1.0 GHz as
one level, also named ``cfgseq``.

Two revisions of the barrier rule exist. In the base revision a barrier waits
for all four pipes. In the ECO revision it waits only for the pipes named in its
mask. The ECO is applied to the routed base database and is signed off as
``cfgseq_eco``.

This document is the cycle-level definition of the block. The Python reference
model in ``model/`` implements it and is cycle-exact at every port. Where the
RTL and the model disagree, this document decides.

Clocks, resets and modes
------------------------

=========== ====================================== ========== ==========
name        kind                                   func       shift
=========== ====================================== ========== ==========
``clk``     core clock                             1.0 ns     10 ns
``pclk``    APB clock, asynchronous to ``clk``     10 ns      10 ns
``rst_n``   core reset, active low, asynchronous
``presetn`` APB reset, active low, asynchronous
=========== ====================================== ========== ==========

The modes are ``func`` and ``shift``. Func mode holds ``scan_mode`` and
``scan_en`` at 0, and shift mode holds both at 1.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset is synchronized into both clock domains, which gives four
synchronizers:

================== =========== ======== ==================================
instance           input       domain   ``rst_out`` (active high)
================== =========== ======== ==================================
``u_rst_core``     ``rst_n``   ``clk``  ``core_rst``
``u_rst_core_p``   ``rst_n``   ``pclk`` ``core_rst_p``
``u_rst_apb``      ``presetn`` ``pclk`` ``apb_rst``
``u_rst_apb_c``    ``presetn`` ``clk``  ``apb_rst_c``
================== =========== ======== ==================================

Each synchronizer (``cfgseq_reset_sync``) has two flops ``s1`` and ``s2`` that
are cleared asynchronously while the reset input is low (``s1 <= 1``,
``s2 <= s1`` on each edge otherwise), followed by two plain flops ``p1 <= s2``
and ``p2 <= p1``. The output ``rst_out`` is ``!p2``, and ``rst_early`` is
``!p1``, which rises and falls one edge before ``rst_out``. Only ``s1`` and
``s2`` have an asynchronous clear, and they are kept out of the scan chains.
With ``scan_mode`` high both outputs are the inverted reset pin, so that a
tester controls the reset directly.

The two plain flops make both edges of the output synchronous to the
destination clock, so that no running register sees an asynchronous change.
Counted in destination clock edges:

- the output rises on the second edge after the reset input falls;
- the output falls on the fourth edge after the reset input rises;
- a low pulse of any width that covers no edge still clears ``s1`` and ``s2``,
  so the output is high for at least two edges.

Only the core synchronizer's ``rst_early`` is used, as ``core_rst_early``. The
registers behind a handshake at a port (``s_axis_tready``,
``pipeN_flit_valid``, ``m_axis_tvalid`` and ``m_axis_tlast``) are cleared by
``core_rst | core_rst_early``, so that they are already low in the first cycle
in which ``core_rst`` is high, and no port accepts or offers a transfer while
the logic behind it is in reset. A completion waiting on ``m_axis`` is
withdrawn without a transfer.

All other control registers take the synchronized reset synchronously.
Datapath registers have no reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` alone clears the whole core domain, the APB crossing FIFO (both
  sides) and the barrier table. ``s_axis_tready`` and every
  ``pipeN_flit_valid`` are low while ``core_rst`` is high. An APB submit while
  ``core_rst_p`` is high is answered with ``apb_pslverr``. The APB registers
  keep their values.
- ``presetn`` alone clears the APB registers and both sides of the APB crossing
  FIFO. Flits already in the batch queue stay, and the core keeps running.
- In func mode, both clocks must run at their rated periods whenever ``rst_n``
  or ``presetn`` is low and for four cycles of each clock after it rises, also
  when APB is unused.
- After either reset ends, the merge ignores the APB FIFO for
  ``APB_IGNORE_CYCLES`` (64) ``clk`` cycles, counted from the last cycle in
  which ``core_rst`` or ``apb_rst_c`` was high. The write side of the FIFO
  leaves reset up to four ``pclk`` periods (40 ns) after the read side, and its
  pointer takes two more ``clk`` edges to cross, so 64 cycles covers it with
  margin.
- The pipes are not reset with the block. For ``ACK_QUIET_CYCLES`` (256)
  cycles after ``core_rst`` falls, no item of any kind is sent to a pipe and
  every acknowledge is dropped and counted as stray. After the quiet time each
  pipe receives an abort token in its first gap, before any other item, so
  that the pipes restart their barrier count in step with the block.
- A core reset discards the DMA batch in progress, and the first flit accepted
  after it starts a new batch. The stream has no start-of-batch mark, so the
  block can't detect an engine that continues an old batch.

Flits
-----

=========== ========= =====================================================
bits        field     meaning
=========== ========= =====================================================
[127:126]   kind      00 write, 01 barrier, 10 commit, 11 reserved
[125:122]   mask      one bit per pipe, bit N for pipe N
[121:0]     payload   passed through unchanged
=========== ========= =====================================================

A DMA batch is the flits up to and including the one with ``s_axis_tlast``.
An APB submit makes a one-flit batch. A host flit is kept when it is a barrier
(any mask) or a write with a nonempty mask. A commit flit, a write with an
empty mask and a reserved flit are dropped, counted and flagged in the batch's
completion.

Dispatch copies a write into the staging of every pipe in its mask, and a
barrier into all four stagings whatever its mask, in both revisions.

Tokens are generated by the block:

=============== ====== ====== =================================================
token           kind   mask   payload
=============== ====== ====== =================================================
barrier token   01     flit's the barrier flit's payload with [2:0] = {generation, slot}
commit token    10     0000   [2:0] = {generation, slot}, the rest 0
abort token     11     0000   0
=============== ====== ====== =================================================

Barrier n uses slot ``n mod 4`` with generation ``(n div 4) mod 2``. Barriers
are numbered in stream order from 0 after each core reset.

Completion flits
~~~~~~~~~~~~~~~~

One completion flit per batch leaves on ``m_axis``, in batch order, with
``m_axis_tlast`` high.

=========== ============================================================
bits        field
=========== ============================================================
[127:112]   batch sequence number, from 0 after core reset, both sources
[111]       source: 0 DMA, 1 APB
[110]       the batch ends in a barrier (its last flit is a kept barrier)
[109:98]    barrier number of that barrier, else 0
[97:82]     flits of the batch that were queued, saturating at 65535
[81:66]     flits of the batch that were dropped, saturating at 65535
[65]        a commit flit was dropped
[64]        a write with an empty mask was dropped
[63]        a reserved flit was dropped
[62:47]     stray acknowledges since core reset, saturating, sampled when
            the completion is loaded into the output register
[46:0]      0, tied low without registers
=========== ============================================================

A completion for a batch that ends in a barrier is released when that
barrier's slot is freed. Any other completion is released when it reaches the
head of the completion queue. Later completions wait behind an unreleased one.

Cycle rules
-----------

The rules below give every register of the core domain and of the APB domain
that is visible at a port. ``x'`` is the value of register ``x`` in the next
cycle. Everything on the right-hand side is a value of the current cycle.
A synchronized reset clears each register named as cleared at the next edge,
and it takes priority over a write, push or pop in the same cycle.
Parameters: ``PREFETCH_DEPTH`` = 12, ``QUEUE_OUT_DEPTH`` = 6,
``FIFO_ENTRIES`` = 512, ``COMPLETION_DEPTH`` = 16, ``ACK_QUIET_CYCLES`` = 256,
``APB_IGNORE_CYCLES`` = 64.

DMA receive (``cfgseq_dma_rx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers: port registers ``in_valid``, ``in_flit``, ``in_last``; the
``s_axis_tready`` register ``ready``; a two-entry skid FIFO ``skid``; the output
stage ``r`` (``r_valid``, ``r_keep``, ``r_last``, ``r_flit``, ``r_status``); the
batch status accumulators ``acc`` (kept count, dropped count, three flags).

::

    in_valid' = s_axis_tvalid & ready        # a transfer at the pins
    in_flit'  = s_axis_tdata ; in_last' = s_axis_tlast
    r_free    = !r_valid | take              # take: the merge takes r this cycle
    if skid not empty: avail = skid.head      (from skid)
    elif in_valid:     avail = in item        (bypass)
    else:              avail = none
    if r_free and avail:
        process(avail) into r', pop skid if avail came from it
        push in item to skid if in_valid and avail came from skid
    else:
        r_valid' = 0 if r_free
        push in item to skid if in_valid
    ready' = !core_rst & !core_rst_early & (skid count after this cycle == 0)

``process`` checks the flit. A kept flit gives ``r_valid' = 1``, ``r_keep' = 1``.
A dropped flit that is not last leaves ``r_valid' = 0`` and only updates
``acc``. A dropped last flit gives ``r_valid' = 1``, ``r_keep' = 0``,
``r_last' = 1``. On a last flit, ``r_status'`` is ``acc`` with this flit
counted, and ``acc'`` returns to zero. Cleared by ``core_rst``: ``in_valid``,
``ready``, ``skid``, ``r_valid``, ``acc``.

While the merge takes every cycle the skid stays empty and ``ready`` stays
high, so the stream runs at one flit per cycle. When the merge stalls, the flit
in ``in_*`` and the one already on the pins fill the two skid entries.

Merge (``cfgseq_merge``)
~~~~~~~~~~~~~~~~~~~~~~~~

Registers: ``mid`` (inside a DMA batch), ``ignore`` (count down), ``barrier_count``
(12 bits), ``seq`` (16 bits), and the output stage ``m`` (``m_valid``,
``m_flit``, ``m_alloc``, ``m_entry``).

::

    ignore'  = 64 if (core_rst | apb_rst_c) else max(ignore - 1, 0)
    apb_ok   = ignore == 0 and the FIFO is not empty
    if !mid and apb_ok:  item = APB head, checked like a DMA flit, last = 1
    elif r_valid:        item = r
    else:                item = none
    q_room   = room of the batch queue       # queue_count + m_valid < 512
    c_room   = completion_count + m_alloc < 16
    go       = item and (!item.keep or q_room) and (!item.last or c_room)
    m_valid' = go & item.keep ; m_flit' = item.flit
    m_alloc' = go & item.last ; m_entry' = completion fields of the batch
    mid'     = item from DMA and go ? !item.last : mid
    barrier_count' += 1 when go and item is a kept barrier
    seq' += 1 when go and item.last

``queue_count`` and ``completion_count`` are the registered counts of the batch
queue and completion queue. A batch ends in a barrier when its last item is a
kept barrier, and the entry then holds that barrier's number. An APB batch is
therefore taken only between DMA batches, and it goes first when both are
ready at a batch boundary. Cleared by ``core_rst``: ``mid``, ``barrier_count``,
``seq``, ``m_valid``, ``m_alloc``.

Two-bank FIFO (``cfgseq_bank_fifo``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The batch queue and each staging use one two-bank FIFO of 512 flits in SRAMs
``u_bank0`` and ``u_bank1`` (``cfgseq_sram`` around ``fakeram_256x128``).
Entry ``i`` lives in bank ``i[0]`` at address ``i[8:1]``.

Registers: ``count`` (10 bits, flits accepted and not yet read), the pointers
``wr_ptr`` and ``rd_ptr`` (10 bits, entries written to an SRAM and read), the
flag ``room``, a hold register for one flit that waits for its bank, the SRAM
input registers of each bank (``ce``, ``we``, ``addr``, ``wd``), the read
pipeline ``rv1``, ``rv2``, ``rv3`` with bank bits, and one output register per
bank. The write buffer is the writer's register in front of the FIFO (the
merge's ``m`` stage or the staging's ``d``) and the hold register, two flits in
all.

::

    rd_go     = (wr_ptr != rd_ptr) and consumer_count + rv1 + rv2 + rv3 < consumer_depth
    rd_bank   = rd_ptr[0]
    cand      = hold register (if full) + [incoming flit if in_valid]
    if rd_go: n_wr = 1 if cand and bank(cand[0]) != rd_bank else 0
    else:     n_wr = min(2, len(cand))
    SRAM input registers' = the read of entry rd_ptr (if rd_go) and the writes
                            of cand[0 : n_wr] at entries wr_ptr, wr_ptr + 1
    hold register' = cand[n_wr :]               # never more than one flit
    count' = count + in_valid - rd_go ; wr_ptr' += n_wr ; rd_ptr' += rd_go
    room'  = count' + in_valid' <= 511          # in_valid' from the writer
    rv1' = rd_go ; rv2' = rv1 ; rv3' = rv2        # with their bank bits
    output register of bank b' = SRAM b read data, when rv2 and its bank is b
    push to consumer = rv3, data = output register of rv3's bank

The SRAM samples its input registers at the end of the ``rv1`` cycle, its read
data is valid in the ``rv2`` cycle, and the output register holds it in the
``rv3`` cycle, when the flit is written into the consumer. A pop from the
consumer in cycle t lowers ``consumer_count`` in t+1, where a new read can be
issued, and the refilled entry can be popped in t+5.

The writer sends a flit only while ``room`` is set. ``room`` can be a
register because the writer knows its ``in_valid`` one cycle ahead (the merge's
``m_valid'``, the staging's ``d_valid'``). With writes
in order and reads taking a bank first, the hold register is enough. A flit is
held only in a cycle whose read is on its bank, and the next read (if any) is
on the other bank, so the held flit is written in the next cycle, and a cycle
without a read writes the held and the incoming flit together, one per bank.
Cleared by ``core_rst``: ``count``, the pointers, the hold register's valid
bit, ``rv1`` to ``rv3``, the SRAM ``ce`` and ``we`` registers. ``room`` is set.

Batch queue (``cfgseq_batch_queue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A two-bank FIFO whose input is the merge's ``m`` stage and whose consumer is an
output buffer of ``QUEUE_OUT_DEPTH`` (6) flop entries (``cfgseq_prefetch`` with
that depth). ``queue_count`` is the FIFO's ``count``.

Dispatch (``cfgseq_dispatch``) and staging (``cfgseq_staging``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each staging holds an input register ``d`` (``d_valid``, ``d_flit``) in front of
its two-bank FIFO, whose consumer is the pipe's prefetch buffer. Dispatch has
no registers of its own.

::

    head      = output buffer head of the batch queue
    targets   = 1111 for a barrier, the mask for a write
    room_p    = room of staging p's FIFO     # staging_count_p + d_valid_p + 1 <= 512
    go        = head valid and room_p for every p in targets
    pop the output buffer when go
    d_valid_p' = go and p in targets ; d_flit_p' = head

Dispatch stalls while any target staging is full. Cleared by ``core_rst``:
``d_valid``.

Prefetch (``cfgseq_prefetch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A circular buffer of ``DEPTH`` flop entries with one clock gate per entry.
``count' = count + push - pop``. The head is the entry at the read index and is
valid when ``count > 0``. A pushed flit can be popped in the next cycle. The
head's valid bit, kind and mask also live in flops of their own, a copy of the
head entry, so that they reach the injection controller early in the cycle.
Cleared by ``core_rst``: ``count``, the indices and the head valid bit.

Injector (``cfgseq_injector``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    gap_q'   = pipeN_gap                                    # port registers
    ack_valid_q' = pipeN_ack_valid ; ack_slot_q' = pipeN_ack_slot
    sel_q'   = choice of the injection controller (from gap_q)
    tok_q'   = {generation, slot} of the choice, any value for NONE, WRITE, ABORT
    head_q'  = prefetch head
    flit_valid' = sel_q != NONE and !core_rst_early           # port register
    flit_data'  = WRITE:   head_q
                  BARRIER: {head_q[127:3], tok_q}
                  COMMIT:  {2'b10, 4'b0000, 119'b0, tok_q}
                  ABORT:   {2'b11, 126'b0}
                  (unchanged when sel_q is NONE)

A gap at the pins in cycle t is in ``gap_q`` in t+1, where the choice is made,
in ``sel_q`` in t+2 and at the flit pins in t+3. ``tok_q`` and ``head_q`` load
in every cycle and have no reset, and ``flit_data`` holds its value while
``flit_valid`` is low, except in cycles f+2 and f+3 of a core reset, with f the
``clk`` cycle in which ``rst_n`` falls, where it is free. Cleared by
``core_rst``: ``gap_q``, ``ack_valid_q``, ``ack_slot_q``, ``sel_q``,
``flit_valid``.

Injection controller (``cfgseq_inject_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers:

- ``quiet`` (9 bits): 256 while ``core_rst``, then counts down to 0;
- ``abort_pending[p]``: set by ``core_rst``, cleared when pipe p's abort token
  is chosen;
- ``next_barrier[p]`` (3 bits): number mod 8 of the next barrier pipe p meets;
- ``oldest``, ``next_alloc`` (3 bits): the oldest barrier still allocated and
  the next barrier to be allocated, mod 8;
- per slot: ``busy``, ``gen``, ``token_sent[4]``, ``acked[4]``,
  ``commit_sent[4]``, ``done[4]``; the ECO revision adds ``mask[4]``;
- ``stray`` (16 bits);
- ``freed_q[4]``: one pulse per slot freed in the previous cycle, to the
  completion unit.

The controller reads the acknowledge port registers ``ack_valid_q`` and
``ack_slot_q`` of the injectors.

For each pipe p, the commit candidate is the oldest slot, in the order
``oldest, oldest + 1, ...`` (mod 4), that is busy and has ``token_sent[p]`` and
not ``commit_sent[p]``. It is fully acknowledged when ``acked`` is set for every
pipe the slot waits for: all four in the base revision, the slot's mask in the
ECO revision.

In each cycle, for each pipe p with ``gap_q[p]`` set and ``quiet == 0``, the
controller picks exactly one of:

1. ``ABORT`` if ``abort_pending[p]``;
2. ``COMMIT`` of the commit candidate, if it is fully acknowledged:
   ``commit_sent[p]'`` and ``done[p]'`` are set;
3. ``WRITE`` if the prefetch head is a write: the head is popped;
4. ``BARRIER`` if the prefetch head is a barrier and its slot
   ``s = next_barrier[p] mod 4`` is free, or busy with
   ``gen == next_barrier[p][2]``: the head is popped, ``next_barrier[p]``
   increments and ``token_sent[p]`` is set. A free slot is allocated once even
   when several pipes reach it in the same cycle (``busy' = 1``,
   ``gen' = next_barrier[p][2]``, other bits cleared, ``next_alloc`` increments);
5. ``NONE`` otherwise.

A pipe with no gap, or any pipe while ``quiet != 0``, gets ``NONE`` and changes
nothing. A prefetch head of kind commit or reserved would also give ``NONE``
and never be popped, but dispatch never stages one. A busy slot whose ``done``
bits are all set after this cycle's choices is freed: ``busy' = 0``,
``done' = 0000``, ``freed_q[s]' = 1``, and it can be allocated in the next
cycle. Only a busy slot can be freed and its ``done`` bits clear with the free,
so ``freed_q`` pulses once per barrier. ``oldest'`` then advances over every
slot that is not busy, up to ``next_alloc'``.

An acknowledge in ``ack_valid_q[p]`` for slot a is accepted when ``quiet == 0``,
the slot is busy, ``token_sent[p]`` is set and ``acked[p]`` is not:
``acked[p]' = 1``. Any other acknowledge is dropped. ``stray`` adds the number
of acknowledges dropped in the cycle, up to four, and saturates at 65535. An
acknowledge accepted in cycle t can release a commit in t+1 at the earliest, so
an acknowledge and a commit of one slot never meet in one cycle. Cleared by
``core_rst``: everything above, with ``quiet = 256`` and
``abort_pending = 1111``.

ECO revision. When a slot is allocated, its mask is the OR of the head masks
of the pipes that allocate it in that cycle, which are equal because every
pipe's copy of a barrier carries the flit's mask. Rule 4 is split by the head
barrier's mask: a pipe in the mask sends the token as before; a pipe outside it
passes the barrier, which pops the head, increments ``next_barrier[p]``,
allocates a free slot like a token would, sets ``done[p]`` and sends nothing in
that gap. A pipe in the mask sets ``done[p]`` at its commit. A barrier with an
empty mask therefore gets no token and no commit. Its slot is freed in the
cycle that the last pipe passes it, which releases a completion that waits for
it, and a slot allocated and passed by all four pipes in one cycle is freed in
that cycle.
Every other rule is the same. Slots can then be freed out of order, up to four
in one cycle.

Completion (``cfgseq_completion``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers: a queue of 16 entries written from ``m_entry`` when ``m_alloc``,
each with a ``freed`` flag, with indices ``head_idx``, ``wr_idx`` and the count
``count``; ``freed_count`` (12 bits, every barrier below it is
freed); ``window[4]`` (barriers ``freed_count`` to ``freed_count + 3`` freed out
of order); the output registers ``o_valid``, ``o_data``, ``o_last``.

::

    w      = window | bit ((s - freed_count) mod 4) for each s with freed_q[s]
    k      = number of consecutive ones in w from bit 0
    freed_count' = freed_count + k ; window' = w >> k
    freed of an entry' = 0 when the entry is written, else freed, or it ends
                  in barrier number b with ((b - freed_count) mod 4096) < k
    head   = entry head_idx
    released = head does not end in a barrier, or its freed flag is set
    load   = count != 0 and released and (!o_valid or m_axis_tready)
    head_idx' = head_idx + load ; count' = count + m_alloc - load
    o_valid' = (load or (o_valid and !m_axis_tready)) and !core_rst_early
    o_data'  = head fields with stray (current value) when load ; o_last' = o_valid'

Every allocated barrier lies within four of ``freed_count``, because barrier
``n + 4`` can't take slot ``n mod 4`` until n is freed, so a four-bit window
holds every out-of-order free. Up to four frees are recorded in one cycle,
which the ECO revision needs. Each waiting entry marks itself in the cycle
that ``freed_count`` passes its barrier, that is when its barrier and every
earlier one are freed, so a completion held back by ``m_axis_tready`` keeps its
release however many later barriers are freed meanwhile. At most about 1,050
flits lie between the merge and the table (the batch queue, one staging and
its prefetch buffer), so a queued barrier is always fewer than 4096 ahead of
``freed_count`` and the modulo compare is exact.

``m_axis_tready`` goes to the output registers next to its pins, the data
select of ``o_data`` and the few flops of ``head_idx`` and ``count``, never to
a clock-gate enable. The head multiplexer and the merge's room test start from
the ``head_idx`` and ``count`` flops. Cleared by ``core_rst``: ``head_idx``,
``wr_idx``, ``count``, the ``freed`` flags, ``freed_count``, ``window``,
``o_valid``, ``o_last``.

Invariants
~~~~~~~~~~

The table and the completion unit rely on these properties of the rules
above:

- every barrier is freed exactly once;
- no pipe is more than four barriers ahead of another;
- each ``freed_q`` pulse names a barrier inside the completion window;
- each pipe gets its commits in barrier order.

APB registers (``cfgseq_apb_regs``) and crossing (``cfgseq_apb_fifo``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======== ======================================================
address   access   content
========= ======== ======================================================
0x000     RW       DATA0, flit bits [31:0]
0x004     RW       DATA1, flit bits [63:32]
0x008     RW       DATA2, flit bits [95:64]
0x00C     RW       DATA3, flit bits [127:96]
0x010     W        SUBMIT: any write queues {DATA3, DATA2, DATA1, DATA0}
0x014     R        STATUS: bit 0 FIFO full, bit 1 core in reset, [4:2] FIFO level
other              read 0 with ``apb_pslverr``; a write is ignored with ``apb_pslverr``
========= ======== ======================================================

All 12 address bits are decoded, so an unaligned address such as 0x001 is
unmapped. There is no ``pstrb`` or ``pprot``. Reads of SUBMIT return 0. Writes
of STATUS are ignored without an error. The APB inputs have port registers
(``psel_q`` and so on) and ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` are
registers.

::

    access   = psel_q & penable_q
    respond  = access & !busy
    busy'    = access & (busy | respond)
    pready'  = respond ; pslverr' = respond & error
    prdata'  = respond & !pwrite_q ? read data : 0

Only reads of DATA0 to DATA3 and STATUS return data, so ``apb_prdata`` is 0
in the response of every write and of every error. A transfer whose access phase
starts in ``pclk`` cycle j gets ``apb_pready`` in cycle j+2, so every access
has two wait states. A write takes effect at the edge that raises
``apb_pready``, and a SUBMIT queues the values that DATA0 to DATA3 hold at that
edge. A SUBMIT with ``core_rst_p`` high or the FIFO full answers
``apb_pslverr`` and queues nothing. Cleared by ``apb_rst``: ``psel_q``,
``penable_q``, ``busy``, ``pready``, ``pslverr``, ``prdata``, DATA0 to DATA3.

STATUS is formed in ``pclk``. The level is the write pointer minus the read
pointer as synchronized into ``pclk``, full is a level of 4 or more, and bit 1
is ``core_rst_p``. The read pointer arrives late, so the level can read high
but never low. While bit 1 is set the level is free.

The FIFO has four entries of flop storage, written on ``pclk`` and read on
``clk``. Each side keeps a binary pointer and a three-bit Gray pointer, both
registers updated at the push or pop edge. The Gray registers cross through
two-flop synchronizers (``cfgseq_sync``, without reset) that sample them
directly. The write side is cleared by ``apb_rst | core_rst_p`` and the read
side by ``core_rst | apb_rst_c``. The merge pops the head in the cycle it takes
it.

Ports
-----

=============================== ===== ====== ======================================
port                            dir   edge   notes
=============================== ===== ====== ======================================
``clk``, ``rst_n``              in    west
``pclk``, ``presetn``           in    west
``s_axis_tvalid``               in    west   DMA batches
``s_axis_tready``               out   west   register
``s_axis_tdata[127:0]``         in    west
``s_axis_tlast``                in    west
``m_axis_tvalid``               out   west   completions, register
``m_axis_tready``               in    west
``m_axis_tdata[127:0]``         out   west   [127:47] registers, [46:0] tied low
``m_axis_tlast``                out   west   register
``apb_psel``, ``apb_penable``   in    west   on ``pclk``
``apb_pwrite``                  in    west
``apb_paddr[11:0]``             in    west
``apb_pwdata[31:0]``            in    west
``apb_prdata[31:0]``            out   west   register
``apb_pready``, ``apb_pslverr`` out   west   registers
``pipeN_gap``                   in    N/S    N = 0, 1 north; 2, 3 south
``pipeN_flit_valid``            out   N/S    register
``pipeN_flit_data[127:0]``      out   N/S    register
``pipeN_ack_valid``             in    N/S
``pipeN_ack_slot[1:0]``         in    N/S
``scan_en``, ``scan_mode``      in    east
``scan_in[15:0]``               in    east
``scan_out[15:0]``              out   east   tied low in the RTL, chains added in the flow
=============================== ===== ====== ======================================

Port budgets
~~~~~~~~~~~~

A budget is the external delay in func mode, in ns against the clock of the
port's interface, counted from the mean arrival of that clock at the port
registers. An input may arrive that late after the edge, and an output must be
valid that long before the next edge. The minimum external delay is 0.

=========================== ====== ======== ======
ports                       dir    clock    budget
=========================== ====== ======== ======
``pipeN_gap``               in     ``clk``  0.45
``pipeN_flit_*``            out    ``clk``  0.45
``pipeN_ack_*``             in     ``clk``  0.5
``s_axis_*``, ``m_axis_*``  in/out ``clk``  0.4
``apb_*``                   in/out ``pclk`` 4.0
=========================== ====== ======== ======

The resets are asynchronous and have no budget. Their bounds and those of the
scan ports are given under Port drivers and loads. Timing uses a clock
uncertainty of 30 ps for setup and 8 ps for hold on both clocks, and an
on-chip variation of 5 % (10 % on the SRAM, which has a typical view only).

Size and prefetch depth
-----------------------

``PREFETCH_DEPTH`` sets the size of the block and may be 8 to 15. We aim at
about 50,000 placed instances. At depth 12 synthesis with scan gives 43,499
cells (14,974 flops and 3,060 buffers), and the placed database holds 50,245
instances (run R1).

One entry of depth costs about 980 instances over the four pipes, which is per
pipe 128 scan flops, their share of the head multiplexer and a clock gate.

===== ================================= ==================
depth placed instances                  against 50,000
===== ================================= ==================
11    about 50,245 - 980 = 49,265       735 below
12    50,245 (run R1)                   245 above
13    about 50,245 + 980 = 51,225       1,225 above
===== ================================= ==================

Depth 12 is the nearest to 50,000 and is the one we build.

The depth does not limit the rate. A pop in cycle t starts the refill read in
t+1, and the refilled entry can be popped in t+5, so five entries carry one
pop per cycle. Eight entries cover that round trip with three to spare, and the
workload case gives 256/257 flits per cycle (0.996109) at depth 8 as at depth
12 (run R0).

Floorplan
---------

The core is sized from the netlist with scan flops at 56% utilization and
twice as wide as high. It must also hold the SRAM row with an end margin of at
least 8.64 um on each side. With the netlist of run R1 the utilization sets
the width:

====================================================== ======================
step                                                   value
====================================================== ======================
cells with scan, and ten SRAMs of 16.72 x 84.0 um      7,920 + 14,045 = 21,965 um2
core area at 56%                                       21,965 / 0.56 = 39,223 um2
width at 2:1                                           sqrt(39,223 / 0.5) = 280.08 um
SRAM row, 10 x 16.72 + 5 x 15.12 + 15.12               257.92 um
row with two end margins of 8.64 um                    275.20 um
core width, snapped up to the 0.432 um site grid       280.368 um
core height, 140.184 um snapped up to 2.16 um          140.400 um
utilization at the floorplan                           21,965 / 39,364 = 55.8%
die, with a core-to-die margin of 2.16 um              284.688 x 144.72 um
====================================================== ======================

The width from utilization is 4.9 um above the row's bound, and the spare width
goes to the two end margins. The row would set the width for a netlist with
less than about 7,160 um2 of cells (0.56 x 275.20 x 137.60 - 14,045).

SRAM row
~~~~~~~~

The ten SRAMs stand upright in one row centred in the core's height, from
y = 30.24 to 114.24 um. The two banks of each FIFO face each other across a
pin channel, bank 0 mirrored (MY) on the west and bank 1 unmirrored (R0) on the
east, and neighbouring pairs stand back to back. From west to east the row
holds:

- the batch queue;
- staging 0 and staging 2;
- the centre channel, which holds the injection controller;
- staging 1 and staging 3.

Each SRAM's left edge is snapped up to the 0.432 um site and M5 grid and its
bottom to the 2.16 um grid, so that every pin meets a track. The snapping
widens the gaps slightly and moves the row east:

=============================== ============ ============
gap (um)                        planned      placed
=============================== ============ ============
west end margin                 11.22        11.23
pin channel, five of them       15.12        15.25
centre channel                  15.12        15.25
back to back, three joints      0            0.13
east end margin                 11.22        10.06
=============================== ============ ============

With the ten SRAMs of 16.72 um either column adds up to the core width of
280.368 um.

The tap step cuts the rows within a 1.08 um halo around each SRAM, so that no
cell stands against the pins, and a 15.25 um channel keeps 13.09 um of rows.
The pin channels hold the write-data and output registers of their pair at a
cell density of 38 to 52%. Global routing of the tree database has no overflow
on any layer (run R2).

Pins
~~~~

========= ==================================================================
edge      pins, in order
========= ==================================================================
north     pipe 0 over the staging 0 pair, pipe 1 over the staging 1 pair
south     pipe 2 over the staging 2 pair, pipe 3 over the staging 3 pair
west      from the top: APB with ``pclk`` and ``presetn``, ``s_axis``,
          ``clk`` and ``rst_n``, ``m_axis``
east      from the top: ``scan_en``, ``scan_mode`` and chain 15, then one
          band for each core chain from chain 0
========= ==================================================================

Pins on the north and south edges are on M5, and those on the west and east
edges on M4. Every pin is centred on a track.

- Each pipe has 133 pins (128 data, flit valid, gap, acknowledge valid and two
  slot bits). They spread over the 48.69 um of their pair (two SRAMs and the
  channel) at a pitch of 0.37 um, with the valid, gap and acknowledge pins at
  the end nearest the centre channel.
- The west and east edges use the core height less 2 um at each end, 136.4 um.
  The 347 west pins share it by group size at a pitch of 0.39 um.
- The east edge has 16 bands of 8.53 um, in the same order from the top as
  the bands of flops that the chains stitch.

Injection controller
~~~~~~~~~~~~~~~~~~~~

``cfgseq_inject_ctrl`` is kept as a module through synthesis and is placed in
a region over the rows of the centre channel, between its end caps. It sits
midway between the north and south gap registers. A soft partial blockage over
the region lowers the global placer's density there and keeps room for an ECO
of 300 instances, reckoned as twice the area of 300 cells of the controller's
mean size. The legalizer ignores a soft blockage, whereas it would count a
hard partial blockage as full. In run R1 the region had 899 um2 free at
placement, against about 76 um2 for the 300 ECO cells.

Placement runs at a target density of 0.66. The placed utilization must not
exceed 70%, and it was 57.2% at placement and 59.8% after the tree in run R1.

Clock plan
----------

Each clock has one register tree, built by the tree builder from BUFx4, BUFx8
and BUFx12 in LVT with a BUFx12 at the root. Clock nets are routed on M4 to
M7, and their wires are estimated on M5 before routing. The clock gates (the
ICG cells inside ``cfgseq_clock_gate``) are part of the tree, and the flops
behind each gate form a branch of their own. The mean register latency
of ``clk`` is about 450 ps at the slow corner.

Every clock net is routed with the default rule. A rule of double width and
spacing on the 935 nets above the leaves was tried in run R7, and detailed
routing no longer converged (2,200 violations after eight passes, against
none for the default rule).

Timing margins
~~~~~~~~~~~~~~

Run R4, which had no repair after routing, lost 14 ps of setup slack and 9 ps
of hold slack between the flow's estimate at global routing and sign-off.
Placement, the tree and global routing therefore repair setup to a margin of
20 ps and hold to 10 ps. After routing, the rounds repair on extracted wires,
which agree with sign-off, so their margins of 10 ps only cover the nets that
the round itself changes.

Port registers
~~~~~~~~~~~~~~

The neighbouring blocks and the chip clock are balanced to the block's
published port latency, so the registers at the ports must keep close to it.
A port register of a group is a flop whose D input is reached from an input
of the group, or whose output reaches an output of the group, through
combinational cells only. Its latency is the rising clock arrival at its clock
pin with propagated clocks, midway between the early and the late arrival,
which takes out the derates.

========== ======== ========================================== ============== ===================
group      clock    ports                                      latency, SS    spread, SS and FF
========== ======== ========================================== ============== ===================
pipe N     ``clk``  ``pipeN_gap``, ``pipeN_ack_*``,            350 to 550 ps  at most 60 ps
                    ``pipeN_flit_*``
s_axis     ``clk``  ``s_axis_*``                               350 to 550 ps  at most 60 ps
m_axis     ``clk``  ``m_axis_*``                               350 to 550 ps  at most 60 ps
apb        ``pclk`` ``apb_*``                                  reported       at most 60 ps
========== ======== ========================================== ============== ===================

The latency window holds for every register of a group, and the spread is the
latest less the earliest latency within one group at one corner.

SRAM clocks
~~~~~~~~~~~

Left to the tree builder, the SRAMs would get a macro tree of their own, far
from the registers' latency. Their clock pins are therefore taken off the net
before the tree is built. Afterwards each SRAM gets a BUFx4 of its own, 2 um
beside its clock pin, fed from the tree net whose arrival puts the SRAM 60 ps
ahead of the mean register latency (about 390 ps). Three passes move a buffer
to another tap while its SRAM is more than 10 ps off that target.

The lead meets the SRAM's 50 ps input hold with the clock instead of delay
buffers. The registers that drive the SRAM inputs are clocked 60 ps after the
SRAM, which covers the 50 ps hold and the 8 ps hold uncertainty before their
clock-to-output delay is counted. Paths into the SRAM lose 60 ps of setup, and
paths out of it gain the same.

Without the lead, hold repair would need three to five buffers on each of the
1,380 SRAM inputs (138 per SRAM: chip enable, write enable, eight address and
128 data bits), 4,140 to 6,900 in all. With it, 198 hold buffers drive SRAM
inputs after the tree.

The tree stage picks the taps on estimated wires, whose clock resistance
puts the register latency about 55 ps above the extracted one (424 against
370 ps in run R8), and the taps' arrivals do not shift alike. On R8's routed
layout the extracted leads were -2.7 ps on ``u_staging2`` bank 1 and 42 to
71 ps on the others, and the worst hold paths of the block ended at that
SRAM's inputs.

Three ways to reach the lead have been tried: the taps of the tree stage
(runs R3 to R5), a first guess of the tap by distance (worse, not kept), and
moving SRAM buffers to other taps on the extracted wires of the first repair
round (run R9's first try). The last one counted the new wire to the SRAM
buffer but not the load that it adds to the tap: the leaf that took three
SRAM buffers slowed by about 40 ps, and so did its flops, which left leads of
-36 to 57 ps and hold at -65.6 ps. The taps therefore stay as the tree stage
chose them, and hold repair after routing covers the inputs of an SRAM with
too little lead. The taps of the register tree all arrive within about 220
to 235 ps at SS, so a lead of 60 ps on every SRAM needs a finer delay than a
choice of tap; what each run reached is in its record.

Repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing the flow extracts the wires with the platform's rules
and via resistances, which gave sign-off's slack to 0.1 ps in run R4, and
repairs on those parasitics in rounds. Each round extracts the routed
database in a session of its own, and stops the stage when setup at SS and
hold at FF both have 2 ps to spare, no data pin is over Liberty's slew or
load limit, and no clock pin of a flop, gate or SRAM sees an edge slower than
55 ps at SS. Otherwise the round repairs:

- A clock leaf whose far flop sees an edge slower than 45 ps at SS gets a
  second driver of the same size, fed from the same net, for the half of its
  flops farthest from the driver. Sign-off allows 60 ps at the typical corner.
  The depth of the leaf stays the same, so the latency moves little.
- A port register whose latency lies more than 40 ps before the mean register
  latency at SS gets a BUFx4 in front of its clock pin, shared by the port
  registers of the same leaf. Sign-off allows 50 ps either side of the mean.
- Data slew and load with a 20% margin, then setup with a 10 ps margin, then
  hold with a 4 ps margin. The nets that repair adds have no extracted wire
  yet, so the margins cover them until the next round extracts them. The
  hold margin is small because the flow's extraction gave sign-off's hold to
  the tenth of a ps in run R5; in run R8 a 10 ps margin put 748 hold buffers
  into the routed layout, most of them on endpoints that already met hold.

Only new and resized cells are legalized, with every other cell locked. The
wires of the changed nets are removed, and so are those of the data nets of
every cell within one row and 0.5 um of a new or moved cell, because a new
neighbour can take the only access points of an unchanged cell's pin while
the old wires block the rest, which stopped the router with DRT-1231 in run
R5. The router then fills in the removed wires around the others. It can
still stop on a pin of a net that it ripped up near a new wire (run R6's
trial), so the named nets are then removed and the router runs again.
Each call of the router runs at most 20 search and repair passes: in run
R8's round the last four violations stayed for more than thirty passes, some
of them taking twelve minutes over the whole die. What remains is read from
the router's report, and the nets that each marker names, with every data net
that has a pin within 1 um of it, are routed again, in at most six calls.
Each round's figures are logged in ``5_3_rounds.txt``, and at most two
rounds are run. A round is needed until setup and hold have 2 ps to spare,
no data pin is over a limit, no clock pin sees more than 55 ps, and every
SRAM's lead is within 10 ps of 60 ps.

Setup misses that the last round leaves are repaired on that round's
extraction by giving cells on the failing paths a faster flavour of the same
cell (``flow/vt_swap.tcl``): the outline and pins stay, so no cell moves and
no wire changes, and the stage stops if any other change is made. Run R9's
second round left -15.4 ps on the completion outputs; eleven cells took the
SLVT flavour for +7.6 ps with a 5 ps margin.

The flow holds ``scan_mode`` at 0, as the functional mode does, and port
buffering and slew repair pass over a net held constant. That left
``scan_mode`` one unbuffered wire from the east edge to the reset
synchronizers on the west edge, at 0.400 ns of slew in run R5. Its case
analysis is lifted for port buffering and for each slew repair.

Fill
~~~~

Decaps (DECAPx10 down to DECAPx1, in the flavour of each row) go into every
gap that they fit, largest first, and fillers into the rest. They go in after
the last repair round, which needs the free sites. Their first metal stays
inside the cell, clear of the routing and the pins.

Power grid
----------

The grid runs from the block supply pins on M9 down to rails on M1 and M2
under every row. Each strap layer carries VDD and VSS in pairs, and the share
below is the width of both over the pitch.

====== ========== ========== ======= ==================================
layer  width (um) pitch (um) share   use
====== ========== ========== ======= ==================================
M1, M2 0.018      0.27 (row)         rails under every row
M5     0.12       10.8       2.2%    fine mesh
M6     0.288      5.4        10.7%   fine mesh
M7     0.544      10.8       10.1%   straps
M8     1.6        21.6       14.8%   straps
M9     1.6        21.6       14.8%   straps and block supply pins
====== ========== ========== ======= ==================================

The rails connect to M5, and every layer from M5 up to the next. The grid
generator's default via arrays break the cut spacing above M6 (45 nm on V6
and V7, 57 nm on V8), so the arrays are built at a cut pitch of 0.078 um from
M6 to M7 and from M7 to M8, and 0.114 um from M8 to M9.

The SRAM supply pins are M4 straps across the whole macro. A macro grid of
0.12 um M5 straps at 5.4 um, half the core pitch, crosses them over each SRAM
and its halo and joins the core grid's M6.

The IR target is a drop of at most 3% on each rail, with each SRAM taken at
1.5 mW on top of its Liberty power and the cell power from the workload case.
Each SRAM draws about 6 mA, more than half of the block's current, and feeds
it through its macro grid into M6. With M6 at 10.8 um and M7 at 21.6 um the
drop reached 3.09% on VDD and 2.94% on VSS in run R4, worst in the rows
between two SRAM columns. M6 and M7 were then set at half those pitches,
which shortens each M6 run to the next M7 strap and halves the current of
each M7 strap. Signals use 14% of M6 and under 1% of M7, so the routing keeps
ample room.

Test and Vt plan
----------------

Scan
~~~~

The block has full scan in 16 chains. Synthesis maps every flop without an
asynchronous clear to DFFHQN, and the floorplan swaps each one for its scan
twin SDFH. The eight flops with an asynchronous clear (``s1`` and ``s2`` of the
four reset synchronizers) stay out of the chains.

========== ======== ===================================
chains     clock    flops
========== ======== ===================================
0 to 14    ``clk``  948 or 949 each, 14,229 in all
15         ``pclk`` 737
========== ======== ===================================

The 14,974 flops after synthesis less the eight leave 14,966. With 737 on
``pclk``, 14,229 remain on ``clk``, and 14,229 / 15 = 948.6 gives nine
chains of 949 and six of 948.

The chains are stitched by location. Each domain's flops are cut into bands of
equal count from the top of the core. A chain runs west through the upper
half of its band and back east through the lower half, so it starts and ends
next to its pins on the east edge. Within each half the flops of one clock
gate stay together, because the tree skews gated branches against free ones
and every change of gate along a chain costs hold repair. The two flops of a
synchronizer stay adjacent, the second straight after the first, so that the
first stage feeds nothing but the second.

ASAP7's SDFHx1 has only the inverted output QN, which feeds the next scan
input, so a chain inverts at every flop. Patterns must account for it.

The flow takes ``scan_en`` out of its case analysis and out of timing, so that
repair buffers its net (15,081 scan enables in run R1) by slew and load.
Sign-off holds it by case analysis, at 0 in func mode and 1 in shift mode.

Vt
~~

====================================================== ======================================
cells                                                  flavour
====================================================== ======================================
flops, clock gates, clock buffers, ties, taps, fillers LVT, the first flavour named
logic from synthesis                                   LVT or RVT (42.3% and 57.7% in run R1)
cells added by timing repair                           LVT, RVT or SLVT
====================================================== ======================================

SLVT comes only from timing repair on paths that still miss. It was 0.4% of
the instances at placement in run R1, against the specification's limit of
25%.

Spare cells
-----------

The spare base (``cfgseq_spare``) is the base revision with spare cells, so
that a late change can be made in metal and via layers alone. Every spare is
an ordinary kit cell of the row height. The flow places the spares after the
floorplan and before global placement, FIRM, so that placement, the clock
tree and routing work around them. Each cluster is one strip in a row with a
site between cells, led by its own ``TIELOx1_ASAP7_75t_L``, which ties every
input of the cluster (clock, data, scan input and scan enable of its flops
too). Outputs are left open. Spares and tie nets are marked do not touch,
which keeps them out of timing repair and buffer removal, fill only takes
the free sites, and the scan stitching leaves out every cell named
``spare_*``.

Controller pool
~~~~~~~~~~~~~~~

The pool lies in the centre channel inside the controller's region, in 34
clusters spread evenly up the channel, and its flop clusters stand at even
intervals among the gate clusters. It covers the whole barrier-rule change on
the base netlist's own nets: the 16 mask flops, the mask load at allocation,
the pass rule, the done bits, the slot release and order, the acknowledge test
with the mask and the token choice, and one strong buffer for the mask flops'
scan enable. We counted the change by function before its gate-level form was
derived, and sized each type at half as much again. The gates are in SLVT,
since the change lies on the one-cycle injection loop and a metal-only change
cannot swap a flavour. The flops and the buffer are in LVT, the flavour of
every flop and clock-tree cell.

========================= ======= ===== ============= ==============
cell                      flavour pool  change,       change,
                                        counted       derived
========================= ======= ===== ============= ==============
``SDFHx1``                LVT     24    16            16
``BUFx8``                 LVT     1     1             1
``INVx1``                 SLVT    24    16            15
``NAND2x1``               SLVT    60    40            30
``NOR2x1``                SLVT    48    32            30
``AND2x2``                SLVT    48    32            24
``OR2x2``                 SLVT    36    24            24
``AOI22x1``               SLVT    48    32            32
``AO22x1``                SLVT    24    16            6
``AO21x1``                SLVT    24    16            16
``AOI21x1``               SLVT    12    8             8
``OAI21x1``               SLVT    12    8             1
``AO32x1``                SLVT    24    16            0
``NAND3x1``               SLVT    24    16            0
``AND3x1``                SLVT    12    8             0
``AND4x1``                SLVT    12    8             4
``OR4x1``                 SLVT    6     4             2
``BUFx2``                 SLVT    12    8             8
gates and flops                   451   301           217
tie cells                 LVT     34
========================= ======= ===== ============= ==============

The derived column is the gate-level form of the change written for the
metal-only revision (*Barrier-rule change as a metal-only patch*, Spare cells used), which
stays within two thirds of every type.

Floor
~~~~~

Small clusters elsewhere cover an unplanned fix anywhere in the block. Each
holds ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI21x1``, ``OAI21x1``
and ``BUFx2``, all in LVT, and its tie. There is one cluster for each 400 um2
of standard-cell rows. The rows outside the SRAMs cover 23,565.9 um2, which
gives 59 clusters. They are taken at even steps from the points of a 20 um
grid that lie on rows outside the centre channel.

Count
~~~~~

The pool holds 451 cells and 34 ties, and the floor 59 clusters of 8, so the
spare base has 957 spares. Against the 51,202 placed instances of the base
(run R9), they come to 957 / (51,202 + 957) = 1.8 %, under the 2 % that we
allow for spares. The count of the spare base itself is in its run record.

Port drivers and loads
----------------------

The constraints drive every input with ``BUFx2_ASAP7_75t_L`` and load every
output with 10 fF. The load stands for a receiving BUFx2 input of 0.52 fF and about
55 um of wire at 0.173 fF/um (0.52 + 9.52 = 10.04 fF). Every minimum external
delay is 0, and the maximum delays are:

======================================= =============================== ===============================
ports or paths                          func                            shift
======================================= =============================== ===============================
functional ports                        the budgets under Port budgets  the same
``scan_in[14:0]``, ``scan_out[14:0]``   0.4 ns on ``clk``               4 ns on ``clk``
``scan_in[15]``, ``scan_out[15]``       4 ns on ``pclk``                4 ns on ``pclk``
``rst_n``, ``presetn``                  max delay 1 ns, no hold check   max delay 10 ns, no hold check
paths between ``clk`` and ``pclk``      max delay 1 ns, no hold check   the same
======================================= =============================== ===============================

The bound between the clocks holds in both directions. The max delays ignore
clock latency.

- In func mode a reset pin reaches only the two flops of its synchronizers
  that clear asynchronously, so one core period bounds it.
- In shift mode the reset pins drive the synchronized resets directly and
  change only while the clocks are stopped, so one shift period bounds them.
- Between the clocks, one core period keeps every Gray pointer bit within one
  destination cycle of its neighbours and each FIFO word ahead of the pointer
  that releases it.
- In shift mode the scan ports leave the tester 40% of the 10 ns period to
  drive and sample.

Unit interfaces
---------------

Every core-domain unit takes ``clk`` and ``rst`` (the synchronized
``core_rst``, active high, synchronous). ``cfgseq_dma_rx``, ``cfgseq_injector``
and ``cfgseq_completion`` also take ``rst_early``, the core synchronizer's
``rst_early`` (``core_rst_early``). Vectors that carry one field per pipe
hold pipe p at bits ``[W*p + W-1 : W*p]``.

``cfgseq_prefetch #(DEPTH)``: ``push``, ``push_data[127:0]``, ``pop``,
``head_valid`` and ``count[3:0]`` (registers), ``head_data[127:0]``, and
``scan_en`` for the test enable of its clock gates. DEPTH is 15 at most.

``cfgseq_injector``: ``rst_early``, the pipe's ports (``pipe_gap``,
``pipe_flit_valid``, ``pipe_flit_data``, ``pipe_ack_valid``,
``pipe_ack_slot``), the port registers out to the controller (``gap_q``,
``ack_valid_q``, ``ack_slot_q[1:0]``), and from the controller and prefetch
``sel[2:0]``, ``tok[2:0]``, ``head_data[127:0]``.

``cfgseq_inject_ctrl``: in ``gap_q[3:0]``, ``head_valid[3:0]``,
``head_kind[7:0]``, ``head_mask[15:0]`` (read by the ECO revision only),
``ack_valid_q[3:0]``, ``ack_slot_q[7:0]``; out ``sel[11:0]``, ``tok[11:0]``,
``pop[3:0]``, ``freed_q[3:0]``, ``stray[15:0]``. The choice is combinational
from registers; every output is used in the same cycle except ``freed_q`` and
``stray``, which are registers.

``cfgseq_clock_gate``: ``clk``, ``en``, ``test_en``, ``gclk``, around the kit's
ICG cell, with ``test_en`` on ``scan_en``.

``cfgseq_sram``: ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
``rdata[127:0]``, around ``fakeram_256x128`` as instance ``u_ram``.

``cfgseq_sync``: ``clk``, ``d``, ``q``, two plain flops.

``cfgseq_reset_sync``: ``clk``, ``rst_n_in``, ``scan_mode``, ``rst_out`` and
``rst_early`` (both active high), as described under Reset synchronizers.

Instance names at the top: ``u_dma_rx``, ``u_apb_regs``, ``u_apb_fifo``,
``u_merge``, ``u_batch_queue`` (with ``u_fifo`` and ``u_out``), ``u_dispatch``,
``u_staging0`` to ``u_staging3`` (each with ``u_fifo``), ``u_prefetch0`` to
``u_prefetch3``, ``u_inject_ctrl``, ``u_injector0`` to ``u_injector3``,
``u_completion``, ``u_rst_core``, ``u_rst_core_p``, ``u_rst_apb``,
``u_rst_apb_c``. Each ``cfgseq_bank_fifo`` holds ``u_bank0`` and ``u_bank1``.

Test vectors
------------

Each bench run replays one case. A case lives in ``tests/cases/REV/NAME/``,
where REV is ``base`` or ``eco``, and is run with ``+rev=REV +test=NAME``. The
cases are written by ``model/gen_cases.py`` from the reference model. All files
are text, one hexadecimal word per line, in lowercase, zero-padded to the
width and most significant digit first.

================ ======= ==========================================================
file             width   one line per ...
================ ======= ==========================================================
``meta.txt``             ``cycles N``, ``pclk_cycles M``, ``pclk_phase_ps F0``, ``revision base|eco``
``clk_in.hex``   160     clk cycle: [127:0] s_axis_tdata, [131:128] gap, [135:132] ack_valid,
                         [143:136] ack_slot (pipe p at [137+2p:136+2p]), [144] s_axis_tvalid,
                         [145] s_axis_tlast, [146] m_axis_tready, [147] rst_n, [148] presetn
``clk_out.hex``  12      clk cycle: [0] s_axis_tready, [1] m_axis_tvalid, [2] m_axis_tlast,
                         [6:3] flit_valid, [7] check
``pipeN.hex``    128     cycle with ``pipeN_flit_valid`` high and check set: the flit
``m_axis.hex``   128     cycle with ``m_axis_tvalid`` high and check set: the completion
``pclk_in.hex``  48      pclk cycle: [31:0] pwdata, [43:32] paddr, [44] pwrite, [45] penable, [46] psel
``pclk_out.hex`` 36      pclk cycle: [31:0] prdata, [32] pready, [33] pslverr, [34] check
================ ======= ==========================================================

``meta.txt`` may carry further lines, such as ``flits_per_cycle`` and a line
that names its generator, which the bench prints and ignores.

Timing of the replay, with P the ``clk`` period from ``+period_ns`` in ps:
``clk`` is high at time 0, falls at ``k*P + P/2`` and rises at ``(k+1)*P``.
Cycle k ends with the rising edge at ``(k+1)*P``, and cycle 0 starts at time 0.
At the falling edge inside cycle k the bench first compares the outputs with
line k of ``clk_out.hex`` (when check is set), then applies line k of
``clk_in.hex``, which the rising edge at the end of cycle k samples.

``pclk`` has a period of ``10*P``. With ``F`` = ``pclk_phase_ps * P / 1000``
(at least 0, below ``10*P``, and never a multiple of ``P/2``), ``pclk`` is high at
time 0, falls at ``5*P + F + j*10*P`` and rises at ``10*P + F + j*10*P``. Cycle j
of ``pclk`` ends with that rising edge. At the falling edge inside cycle j the
bench compares with line j of ``pclk_out.hex`` and applies line j of
``pclk_in.hex``. Both resets are driven from ``clk_in.hex``, so a reset pulse
is a whole number of ``clk`` periods, and a reset edge always falls between
edges of both clocks. ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.

Every case holds ``rst_n`` low in cycles 0 to 15 and ``presetn`` low in cycles
0 to 59. Check is clear in ``clk`` cycles 0 to 7 and ``pclk`` cycles 0 to 4,
before the first reset has acted on the outputs, so that runs from a random
start judge nothing earlier. The model starts from an all-zero state.

The generator drives the model with agents for the block's neighbours:

- the DMA engine drives ``s_axis_tdata`` and ``s_axis_tlast`` to 0 while idle,
  and drops ``s_axis_tvalid`` in the cycle in which ``rst_n`` falls, abandoning
  its batch;
- the APB master holds each access phase through the ``apb_pready`` cycle, so
  a transfer takes four ``pclk`` cycles, and abandons its transfer when
  ``presetn`` falls;
- each pipe acknowledges its barrier tokens in token order and drops the
  acknowledges it still holds when it receives an abort token.

Verification
------------

The testbench replays the twelve cases of each revision and compares every
output with the model in every cycle in which check is set (flit and
completion data while their valid is high). It also judges the
pins with checks of its own: each kept host flit reaches its pipes in stream
order, tokens carry the right slot and generation, a commit follows the
acknowledges that its barrier waits for and keeps barrier order, the abort
token comes first after a core reset, no completion leaves before the last
commit of its barrier, and the handshake and reset rules at the ports hold. A
run passes only with no mismatch and no failed check.

``make model`` runs the two Murphi models of the barrier protocol, which check
the invariants above with two pipes and two slots. The RTL asserts in every
two-bank FIFO that no flit is left over for a second hold register. The
``workload`` case gives ``flits_per_cycle``, the host flits per cycle of the
slowest pipe over 16 whole batches of 256 flits, counted at each pipe's flit
pins from the barrier token that ends the first batch to the one that ends the
seventeenth. Each batch costs one more slot for its commit, so 256/257 is
expected, and the figure must be at least 0.995.
