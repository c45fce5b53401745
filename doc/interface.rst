cfgseq interface
================

``cfgseq`` takes host writes as batches of 128-bit flits, from a DMA stream on
``clk`` and from APB registers on ``pclk``, and places them into the gaps that
four pipe heads announce. Barriers in the stream become barrier tokens, each
pipe acknowledges them, and a commit token follows once the barrier is fully
acknowledged. One completion per batch goes back to the host on a second
stream. This note gives what is seen at the ports and registers, for the host,
pipe and integration side. The cycle rules behind it are in the *cfgseq block
specification*, which decides wherever the two differ.

Both revisions have the same ports. In the base revision a barrier waits for
all four pipes. In the ECO revision it waits only for the pipes named in its
mask. Where nothing is said, the revisions behave alike.

Ports
-----

The timing budget of each port is given in the *cfgseq block specification*,
section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 48

   * - port
     - dir
     - clock
     - edge
     - notes
   * - ``clk``
     - in
     -
     - west
     - 1.0 ns in func mode, 10 ns in shift mode
   * - ``pclk``
     - in
     -
     - west
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - west
     - core reset, active low
   * - ``presetn``
     - in
     - async
     - west
     - APB reset, active low
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - west
     - DMA batches, port register
   * - ``s_axis_tready``
     - out
     - ``clk``
     - west
     - register
   * - ``s_axis_tdata[127:0]``
     - in
     - ``clk``
     - west
     - port register
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - west
     - port register, ends a batch
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - west
     - completions, register
   * - ``m_axis_tready``
     - in
     - ``clk``
     - west
     - feeds only the output registers next to its pin
   * - ``m_axis_tdata[127:0]``
     - out
     - ``clk``
     - west
     - register, bits [46:0] tied low
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - west
     - register, high with every completion
   * - ``apb_psel``, ``apb_penable``
     - in
     - ``pclk``
     - west
     - port registers
   * - ``apb_pwrite``
     - in
     - ``pclk``
     - west
     - port register
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - west
     - port register
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - west
     - port register
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - west
     - register
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - west
     - registers
   * - ``pipeN_gap``
     - in
     - ``clk``
     - N/S
     - port register
   * - ``pipeN_flit_valid``
     - out
     - ``clk``
     - N/S
     - register
   * - ``pipeN_flit_data[127:0]``
     - out
     - ``clk``
     - N/S
     - register
   * - ``pipeN_ack_valid``
     - in
     - ``clk``
     - N/S
     - port register
   * - ``pipeN_ack_slot[1:0]``
     - in
     - ``clk``
     - N/S
     - port register
   * - ``scan_en``, ``scan_mode``
     - in
     - shift
     - east
     - test controls, 1 in shift mode
   * - ``scan_in[15:0]``
     - in
     - shift
     - east
     - 16 chains
   * - ``scan_out[15:0]``
     - out
     - shift
     - east
     - tied low in the RTL, chains added in the flow

Pipes 0 and 1 are on the north edge and pipes 2 and 3 on the south edge. Vectors
of the pipe ports are per pipe (``pipe0_gap`` to ``pipe3_gap`` and so on). The
resets go straight to their synchronizers.

Flits and tokens
----------------

Every flit on ``s_axis_tdata``, in the APB data registers and on
``pipeN_flit_data`` has the same layout.

=========== ======= ======================================================
bits        field   meaning
=========== ======= ======================================================
[127:126]   kind    00 write, 01 barrier, 10 commit, 11 reserved
[125:122]   mask    bit N names pipe N
[121:0]     payload passed through unchanged, except as noted for tokens
=========== ======= ======================================================

The block checks each host flit and keeps or drops it.

=================== ======= ================================================
host flit           outcome seen at the pipes and in the completion
=================== ======= ================================================
write, mask nonzero kept    sent unchanged to every pipe in its mask
write, mask 0000    dropped completion bit 64
barrier, any mask   kept    a barrier token to every pipe (base revision) or
                            to the pipes in its mask (ECO revision)
commit              dropped completion bit 65
reserved            dropped completion bit 63
=================== ======= ================================================

The pipes receive write flits exactly as the host sent them, and three kinds of
token that the block generates.

============= ====== ======== =================================================
token         kind   mask     payload
============= ====== ======== =================================================
barrier token 01     as flit  [121:3] as flit, [2:0] = {generation, slot}
commit token  10     0000     [121:3] = 0, [2:0] = {generation, slot}
abort token   11     0000     0
============= ====== ======== =================================================

The barrier token takes its mask and payload bits [121:3] from the barrier
flit.

Barriers are numbered in stream order from 0 after each core reset, with a
12-bit number. Barrier n uses slot ``n mod 4`` with generation
``(n div 4) mod 2``, so token bits [2:0] are the barrier number mod 8. The host's
bits [2:0] of a barrier flit never reach the pipes. A commit token carries the
same {generation, slot} as the barrier token it commits.

DMA stream
----------

``s_axis`` is an AXI4-Stream sink without ``tkeep`` or ``tuser``. A flit is
transferred at a rising edge of ``clk`` with ``s_axis_tvalid`` and
``s_axis_tready`` both high. A DMA batch is the flits up to and including the
one with ``s_axis_tlast``. A batch has no length limit, and its counts saturate
in the completion. Dropped flits are counted in the batch's completion and do
not end the batch unless they carry ``s_axis_tlast``.

``s_axis_tready`` is a register and does not depend on ``s_axis_tvalid``. While
the block takes every flit it stays high and the stream runs at one flit per
cycle. When the block stops taking flits, ``s_axis_tready`` falls one cycle
later, and the two flits transferred meanwhile wait in a two-entry skid buffer.
It rises again in the cycle after the skid buffer has emptied. The engine sees
an ordinary AXI4-Stream ready and needs no knowledge of the skid buffer.

Flow control reaches the stream from three places:

- the batch queue, which holds 512 flits,
- the completion queue, which holds 16 entries (while it is full a batch's
  last flit waits at the merge, and its earlier flits still flow),
- the APB merge, which takes an APB batch only between DMA batches.

A core reset discards the batch that the engine is sending, and the first
flit transferred after the reset starts a new batch. The stream has no
start-of-batch mark, so the block can't detect an engine that continues the old
batch, and it would take the remaining flits as a complete batch.

Pipe link
---------

Each pipe head announces a gap by raising ``pipeN_gap`` for one cycle. The link
is valid/ready with a fixed ready latency: a gap at the pins in cycle t is
filled in cycle t+3, with ``pipeN_flit_valid`` high and the item on
``pipeN_flit_data``, or left empty with ``pipeN_flit_valid`` low. The latency is
exactly three cycles, where the pipe link allows at most four.
``pipeN_flit_valid`` is never high in a cycle t+3 unless a gap was announced in
cycle t. ``pipeN_flit_data`` keeps its last value while valid is low, except
in cycles f+2 and f+3 of a core reset (section Core reset), where it is free.
A pipe may announce a gap in every cycle.

Each gap gets exactly one of these, in this order of priority:

1. the abort token, if the pipe has not had one since the last core reset,
2. a commit token, if the oldest barrier that this pipe has had a token for
   and no commit is fully acknowledged,
3. the write at the head of the pipe's prefetch buffer,
4. the barrier token at the head, if its slot can be taken,
5. nothing.

Writes and barrier tokens reach each pipe in the stream order of the host
flits that the pipe receives, and commit tokens are placed between them. A gap
is left empty during the quiet time after a core reset, when the prefetch
buffer is empty, when the head barrier waits for its slot, and in the ECO
revision when the pipe passes a barrier that does not name it.

Barrier protocol
----------------

A pipe sees a barrier as follows, in the base revision:

1. The barrier token arrives in one of the pipe's gaps, in stream order after
   the writes that precede the barrier.
2. The pipe acknowledges the token once, by raising ``pipeN_ack_valid`` for one
   cycle with ``pipeN_ack_slot`` set to the token's slot.
3. When all four pipes have acknowledged, the barrier's commit token goes to
   each pipe in that pipe's next gap. The pipe's stage decoders then flip the
   shadow entries written before the token.
4. When all four commits have been sent, the slot is freed. A completion for a
   batch that ends in this barrier can then leave.

Writes that follow a barrier can enter a pipe before that barrier's commit, so
the pipe keeps them in the next epoch by counting barrier tokens. A pipe can
hold at most four barrier tokens without their commits, because barrier n+4
can't take slot ``n mod 4`` until barrier n is freed. Commits reach each pipe in
barrier order. Between pipes the order is free, since each pipe gets its
commit in its own gaps.

In the ECO revision the slot keeps the barrier's mask. Only the pipes in the
mask get the barrier token, acknowledge it and get its commit, and the commit is
released once they have all acknowledged. A pipe outside the mask passes the barrier and gets
nothing for it. Passing needs the slot like a token does and costs the pipe one
empty gap. Its writes before the barrier stay uncommitted until a later barrier
that names it. The slot is freed when every named pipe has had its commit and
every other pipe has passed. A barrier with mask 0000 gets no token and no
commit. It is freed when the last pipe passes it, and a completion that waits
for it is released then. Slots can be freed out of order, up to four in one
cycle.

Timing at the pins, with every event given in the cycle in which it is at the
pins:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event in cycle a
     - earliest result
   * - gap on ``pipeN_gap``
     - the item or an empty slot on ``pipeN_flit_*`` in a+3
   * - last acknowledge that a barrier needs
     - its commit in a gap announced in a+1, at the flit pins in a+4
   * - last commit of barrier n on the flit pins (ECO revision: or the empty
       slot of its last pass)
     - its completion on ``m_axis`` in a+1, and the token of barrier n+4, in a
       gap of any pipe announced in a-2, at the flit pins in a+1
   * - stray acknowledge
     - counted in every completion that first appears on ``m_axis`` in a+3 or
       later

An acknowledge is accepted when its slot is busy, the token of that slot has
been sent to this pipe and the pipe has not acknowledged it yet. Any other
acknowledge (a free slot, a slot whose token this pipe has not received, a
second acknowledge, or any acknowledge during the quiet time) is dropped and
counted as stray. We count every dropped acknowledge, up to four in a cycle,
in a 16-bit saturating count that only a core reset clears.

After a core reset every pipe gets the abort token in its first gap after the
quiet time, before any other item. The pipe then starts its barrier count
again, because the next barrier token is barrier 0 (slot 0, generation 0).

Completion stream
-----------------

``m_axis`` is an AXI4-Stream source. One completion flit per batch leaves in
batch order, with ``m_axis_tlast`` high in every transfer. ``m_axis_tvalid``
stays high and ``m_axis_tdata`` stays unchanged until the transfer, and one
completion can leave in every cycle.

=========== ==================================================================
bits        field
=========== ==================================================================
[127:112]   batch sequence number, from 0 after a core reset, counted over both
            sources, wraps at 65536
[111]       source: 0 DMA, 1 APB
[110]       the batch ends in a barrier (its last flit is a kept barrier)
[109:98]    number of that barrier, else 0
[97:82]     flits of the batch that were kept, saturating at 65535
[81:66]     flits of the batch that were dropped, saturating at 65535
[65]        a commit flit was dropped
[64]        a write with an empty mask was dropped
[63]        a reserved flit was dropped
[62:47]     stray acknowledges since the core reset, sampled when the
            completion is loaded into the output register
[46:0]      0
=========== ==================================================================

A completion for a batch that ends in a barrier waits until that barrier's
slot is freed, so it never leaves before the last commit of the barrier has
left the flit pins. Any other completion leaves when it reaches the head of
the queue, even when the batch contains barriers earlier on. A host that needs
its writes committed ends the batch with a barrier. Later completions wait
behind one that is not released.

Frees are recorded by barrier number. Each queued completion is marked as
released once its barrier and every earlier one have been freed, so a
completion that reaches the head after its slot has been reused leaves at
once, however long ``m_axis_tready`` has been held low.

APB registers
-------------

The APB slave decodes all 12 address bits, so an unaligned address such as
0x001 is unmapped. It has no ``pstrb`` or ``pprot``.

========= ======== ======= =======================================================
address   name     access  content
========= ======== ======= =======================================================
0x000     DATA0    RW      flit bits [31:0], reset 0
0x004     DATA1    RW      flit bits [63:32], reset 0
0x008     DATA2    RW      flit bits [95:64], reset 0
0x00C     DATA3    RW      flit bits [127:96], reset 0
0x010     SUBMIT   W       any write queues {DATA3, DATA2, DATA1, DATA0}, reads 0
0x014     STATUS   R       bit 0 FIFO full (a level of 4 or more), bit 1 core in
                           reset, [4:2] FIFO level, [31:5] 0, writes ignored
                           without an error
other                      reads 0 with ``apb_pslverr``, writes are ignored with
                           ``apb_pslverr``
========= ======== ======= =======================================================

Every access has two wait states. When the access phase starts in ``pclk``
cycle j, ``apb_pready`` is high in cycle j+2, and a write takes effect at the
edge that raises it. ``apb_prdata`` is 0 and ``apb_pslverr`` low outside the
``apb_pready`` cycle, and ``apb_prdata`` is also 0 in the response of every
write and every error.

A SUBMIT copies the data registers, as they are at the edge that raises
``apb_pready``, into a four-entry crossing FIFO, so later writes of DATA0 to
DATA3 do not change it. It makes a one-flit batch, checked
like a DMA flit, with a completion of source 1. A SUBMIT answers
``apb_pslverr`` and queues nothing when the FIFO is full or the core is in
reset, both judged in cycle j+1. STATUS bit 1 is ``rst_n`` as synchronized into
``pclk``. The FIFO level counts entries until their removal has crossed into
``pclk``, so it can read high for a few cycles but never low. While bit 1 is
set the level is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - two or more pipes reach one barrier in the same cycle
     - the slot is allocated once, and every one of them sends its token
   * - a pipe reaches a barrier whose slot another pipe has already taken
     - the pipe sends its token into the same slot
   * - an acknowledge and a commit for one slot
     - an acknowledge accepted in cycle t releases a commit in t+1 at the
       earliest, so they never meet in one cycle
   * - a barrier meets a full table (slot ``n mod 4`` still holds barrier n-4)
     - the pipe stalls with empty gaps, except for commits, which outrank
       writes and drain the table, and the token can go in the first gap after
       the slot is freed
   * - abort, commit, write and barrier for one gap
     - the priority of the pipe link above
   * - acknowledges from several pipes in one cycle, for one slot or several
     - each is judged alone
   * - an APB submit and a DMA batch at the merge
     - the APB batch goes at the next DMA batch boundary, and first when both
       are ready there, and queued APB batches go one per cycle
   * - a read and a write on one SRAM bank of a FIFO
     - the read wins, and the write waits in a hold register behind the
       writer's input register, with no effect at the ports
   * - an APB submit while the core is in reset, or with the FIFO full
     - ``apb_pslverr``, nothing queued
   * - an APB submit in the last cycles before a reset
     - lost with the FIFO if the merge has not taken it, with no completion
   * - an acknowledge for a slot that is not pending
     - dropped and counted as stray, seen in the stray field of later
       completions
   * - a completion stalled behind an unreleased one while later barriers free
     - the frees are recorded by barrier number, and the waiting completions
       leave in batch order, one per cycle, once the head is released
   * - several slots freed in one cycle (ECO revision)
     - up to four frees are recorded in one cycle, in any order
   * - a slot freed and a barrier waiting for it
     - the slot can be allocated in the cycle after it is freed
   * - the last flit of a batch with 16 completions queued
     - it waits at the merge and the DMA stream stalls behind it

Resets
------

Each reset is synchronized into both clock domains. Its synchronized form rises
at the second edge of the destination clock after the pin falls and falls at
the fourth edge after the pin rises. A pulse of any width, even one that covers
no edge, gives at least two cycles of reset. In shift mode (``scan_mode`` high)
the reset pins act directly.

In func mode, both clocks must run at their rated periods whenever ``rst_n``
or ``presetn`` is low and for four cycles of each clock after it rises, also
when APB is unused.

Core reset
~~~~~~~~~~

``rst_n`` clears the whole core domain, the batch queue, the stagings, the
prefetch buffers, the barrier table, the completion queue and both sides of the
APB crossing FIFO. A core reset discards every write that no commit has
reached in a pipe, also in batches whose completion has been returned. The APB
registers keep their values. The pipes are not reset with the block.

Let f be the ``clk`` cycle in which ``rst_n`` falls and c the cycle that ends
with the fourth ``clk`` edge after it rises. The core is in reset from f+2 to c.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - from ``rst_n`` falling
     - after the reset ends
   * - ``s_axis_tready``
     - low from f+2, and flits transferred in f and f+1 are discarded
     - low in c+1, high from c+2, so the first flit can be transferred at the
       edge that ends c+2 and starts a new batch
   * - ``m_axis_tvalid``
     - low from f+2, even when a completion was waiting
     - low until the first new completion
   * - ``pipeN_flit_valid``
     - gaps announced up to f-2 are served normally, low from f+2
     - gaps announced up to c+255 are left empty, and the first gap announced
       in c+256 or later gets the abort token, at the pins three cycles later
   * - ``pipeN_ack_*``
     - acknowledges while the core is in reset are ignored
     - acknowledges in c+1 to c+255 are dropped and counted as stray, and
       from c+256 on they are judged normally
   * - APB SUBMIT
     - ``apb_pslverr`` once ``rst_n`` is synchronized into ``pclk``
       (second ``pclk`` edge)
     - accepted when the synchronized reset in ``pclk`` is low in cycle j+1
       (from the fourth ``pclk`` edge after ``rst_n`` rises), and the merge
       ignores the FIFO in c+1 to c+64 and takes an entry from c+65 on
   * - other APB registers
     - normal, STATUS bit 1 set
     - normal

The quiet time is ``c+1`` to ``c+256``: for 256 cycles no item of any kind is
sent, and every acknowledge that reaches the controller is dropped. Writes and
barrier tokens queued after the reset wait until the pipe has had its abort
token.

APB reset
~~~~~~~~~

``presetn`` clears DATA0 to DATA3, the APB port and response registers and both
sides of the crossing FIFO. Submits that the merge has not taken are lost and
get no completion. Flits already taken stay in the batch queue, the core keeps
running and the batch sequence continues.

Let a be the ``pclk`` cycle that ends with the fourth ``pclk`` edge after
``presetn`` rises, and c' the ``clk`` cycle that ends with the fourth ``clk``
edge after it rises.

- ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata`` is 0 from the
  third ``pclk`` cycle after ``presetn`` falls until the first access after the
  reset is answered. A transfer in progress may still be answered in the
  first two ``pclk`` cycles after ``presetn`` falls, and a SUBMIT answered then
  may be lost or merged.
- An access phase that starts in a+1 or later is answered normally, two wait
  states later. DATA0 to DATA3 read 0.
- The merge ignores the FIFO in ``clk`` cycles c'+1 to c'+64. The write side
  leaves reset up to 40 ns after the read side, and 64 cycles covers that and
  the pointer crossing. A submit accepted right after the reset can reach the
  read side inside the window. It waits there and is taken from c'+65 on.
- ``s_axis``, ``m_axis`` and the pipe ports are not affected.

Integration requirements
------------------------

Each pipe must meet these rules:

- Acknowledge every barrier token exactly once, with the token's slot, and
  acknowledge nothing else. Acknowledges of different tokens may come in any
  order.
- Bring every acknowledge of a token received before a core reset to the pins
  within the 256-cycle quiet time, including every stall in the pipe. An
  acknowledge carries only the slot, not the generation, so a later one would
  be taken for a new barrier's.
- Accept an item in the slot three cycles after every gap it announces.
- On an abort token, discard every uncommitted shadow entry and restart the
  barrier count.

The host side must meet these rules:

- The DMA engine abandons its current batch when ``rst_n`` is asserted, and the
  first flit after a core reset starts a new batch.
- The completion sink accepts that a core reset withdraws ``m_axis_tvalid``
  without a transfer, which AXI4-Stream otherwise does not allow.
- The APB master holds each access phase until ``apb_pready`` and abandons a
  transfer in progress when ``presetn`` is asserted, because that transfer may
  get no response.
- The host keeps each batch until it receives the completion of a batch, this
  one or a later one, that ends in a barrier of mask 1111 (in the base
  revision, any barrier). After a core reset it sends again, in order and
  whole, every batch after the last such completion. A core reset between the
  first and last commit of a barrier leaves that barrier committed in some
  pipes and discarded in others, so a batch sent again may already be
  committed in some pipes or in all.

``scan_en`` and ``scan_mode`` must be held at 0 in functional operation.
