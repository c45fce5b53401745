cfgseq design review
====================

The plan of ``cfgseq`` had an independent review before design work began,
with only the requirements and the plan as input. The review worked
concrete cases through the plan step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the hazards of the barrier protocol. Only faults that could be shown
with a failing case were reported, and the plan was then fixed as each row
states (rows DR-1 to DR-10).

A second review of the fixed plan, by reading only, found four more cases (rows
R2-1 to R2-4). Each is now handled in the *cfgseq block specification*.

Bench runs are named by their case and run as ``+rev=base +test=NAME``, and the
same cases exist for the ECO revision (``+rev=eco``). The Murphi models are
``barrier_messages.m``, of the barrier messages, and ``inject_cycle.m``, of the
injection controller cycle by cycle. Layout figures are kept in the run records
of placement and clock tree.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Dispatch copied a barrier by its mask, so a barrier with mask 0001
       reached staging 0 only. Pipes 1 to 3 never sent its token and its slot
       was never freed. Their barrier counts fell one behind pipe 0, the next
       all-pipe barrier committed in the wrong epoch on them, and then the
       table filled and completions stopped.
     - serious
     - Dispatch copies every barrier into all four stagings, whatever its
       mask, in both revisions.
     - ``barrier_masks`` on both revisions: a one-pipe batch ending in a
       barrier, then an all-pipe batch, with masks 0111, 0001 and 0000.
   * - DR-2
     - The throughput figure counted DMA flits accepted over 4,000 cycles. The
       block buffers about 1,040 flits, which hides a slow stage for more than
       200,000 cycles, so the figure read 1.000 for any design.
     - serious
     - Count host flits leaving each pipe over 16 whole batches and take the
       lowest pipe. Each batch of 256 host flits costs one more slot for its
       commit, so the expected figure is 256/257, and the goal
       ``bench_flits_per_cycle`` is at least 0.995.
     - ``workload``. A mutant or fault that adds one idle slot per barrier
       reads 0.992 and must fail it.
   * - DR-3
     - With one SRAM write per cycle, the write buffer could not drain while
       a flit arrived every cycle, and every skipped read left one more flit
       in it. About 770 cycles into the throughput run a third flit found no
       room in the two-flit buffer.
     - serious
     - In a cycle without a read, the two oldest buffered flits are written
       together, one to each bank.
     - The assertion in ``cfgseq_bank_fifo`` that the write buffer holds at
       most two flits, in every two-bank FIFO, during ``workload`` and
       ``missed_gaps`` (pipe 2 misses one gap in fifty).
   * - DR-4
     - Barrier 0 named pipe 0 alone. Pipe 0 committed it, freed slot 0, went
       on to barrier 4 and took slot 0. Pipe 1 then met barrier 0 late and
       found slot 0 holding barrier 4, which was waiting for pipe 1, so the
       two deadlocked. A barrier with mask 0000 was never freed.
     - serious, ECO
     - Each slot has a done bit per pipe. A pipe outside the mask sets it when
       it passes the barrier, a named pipe when its commit is sent. The slot is
       freed when all four are set.
     - ``inject_cycle.m`` with the ECO rule, and the counterexample of its
       wrong variant as a bench case. ``commit_order`` and the mask 0000
       barrier of ``barrier_masks`` on the ECO revision.
   * - DR-5
     - Barrier 0 named pipes 0 and 1, barrier 1 named pipe 0, and pipe 1 was
       slow. A rule that committed the oldest fully acknowledged slot sent
       commit 1 to pipe 0 before commit 0, and an entry written by both
       batches was left at batch 0's value.
     - serious, ECO
     - A pipe's next commit is for the oldest busy slot that names it and has
       not had its commit, and it is sent once that slot is fully
       acknowledged. Completions record frees by barrier number.
     - ``inject_cycle.m``, ``commit_order`` on both revisions, and the
       testbench's check of commit order on every pipe.
   * - DR-6
     - Tokens of barrier 2 were still in the pipes when ``rst_n`` pulsed. The
       pipes are not reset with the block, and their old acknowledges of slot
       2 arrived while the new barrier 2 was pending, so its commit and
       completion left early.
     - serious
     - For 256 cycles after a core reset no token is sent, and every
       acknowledge is dropped and counted as stray. The integration
       requirements bound the pipe round trip below this time.
     - ``core_reset``: acknowledges 60 cycles after their tokens, a reset with
       tokens in flight and barrier batches right after it. The stray count is
       checked and no completion may leave early.
   * - DR-7
     - A 5 ns ``rst_n`` pulse cleared the core side of the APB FIFO at once,
       while the ``pclk`` side saw it late or not at all. The core then
       replayed up to eight old APB flits.
     - serious
     - Each reset is synchronized into both domains with asynchronous
       assertion and clears both sides of the FIFO. After either reset ends
       the merge ignores the FIFO for a fixed time, now 64 cycles (R2-2).
     - ``short_resets``: pulses of 3, 5, 9 and 25 ns in each domain at several
       ``pclk`` phases, with nonzero pointers and a submit right after. Every
       APB flit that reaches the pipes must match a submit.
   * - DR-8
     - The SRAM row took 277 of the 280 um of core width with 10 um channels.
       Each staging channel had about 504 um2 of rows for 360 to 390 um2 of
       registers and three to five hold buffers on every SRAM input, and the
       outline can't grow after RTL freeze.
     - serious
     - Channels of about 15 um, host logic in the corners of the bands,
       buffers moved to the bands where a channel is full, and SRAM clock pins
       balanced about 60 ps ahead of the register tree, so the SRAM input hold
       needs no delay buffers.
     - Cell area per channel and global-route overflow at each channel mouth
       on the first placed database. Hold buffer count at the SRAM inputs
       after the clock tree.
   * - DR-9
     - The outline was sized on 9,000 flops and no hold buffers. The
       registers come to about 11,000 flops and hold buffers add thousands of
       instances, so a prefetch depth of 12 may reach 60,000 instances and 60%
       utilization.
     - minor
     - The depth is set from the first synthesis with scan, and the outline at
       RTL freeze from the frozen netlist with clock tree and hold buffers.
     - Flops, instances, cell area and utilization at each stage in the table
       of runs.
   * - DR-10
     - The plan gave no derivation for a prefetch depth of 12.
     - minor
     - The refill round trip is five cycles (a pop in cycle t, a new read in
       t+1, the refilled entry ready to pop in t+5), so five entries sustain
       one pop per cycle. The other entries absorb refill pauses and set the
       area.
     - The workload's flits per cycle at the chosen depth, and once at depth
       8, in the run records.
   * - R2-1
     - A core reset left uncommitted writes and barrier counts in the pipes.
       Batch A's writes and token had entered every pipe when ``rst_n`` pulsed
       before commit A. When batch B committed later, A's writes went live
       with it, or the pipes disagreed.
     - serious
     - After the quiet time each pipe gets an abort token (reserved kind) in
       its first gap, before any other item. The pipes discard their
       uncommitted shadow entries and restart their barrier count, and writes
       are held until the abort has gone out.
     - ``core_reset``, and the testbench's check that the abort token comes
       first on every pipe.
   * - R2-2
     - Asynchronous reset assertion reached logic that was still running. With
       ``presetn`` falling just before a ``clk`` edge, the output of the
       ``clk``-side synchronizer changed inside the setup window of the FIFO
       read pointer and the merge flops. The pointer was partly cleared and a
       stale entry was replayed, and metastability could reach the batch
       queue.
     - serious
     - Each synchronizer pair with asynchronous clear is followed by two plain
       flops whose output is the synchronous reset, so both edges of every reset are
       synchronous to their clock. The ignore window grows from 16 to 64
       cycles to cover the added ``pclk`` cycles, because the write side
       leaves reset up to 40 ns after the read side.
     - ``short_resets``, and the reset synchronizer structure in the
       clock-domain crossing check of sign-off.
   * - R2-3
     - A core reset arrived in the middle of a batch. The DMA engine, not
       reset, went on with the rest of the batch, and the block committed the
       rest as a complete batch, because the stream has no start-of-batch
       mark.
     - serious
     - The interface requires the DMA engine to abandon its current batch on
       ``rst_n``, and the first flit after a core reset starts a new batch.
       The block can't detect an engine that breaks this, so it stands as an
       integration requirement.
     - ``core_reset``, with a DMA engine model that abandons its batch.
   * - R2-4
     - The ECO can free two barriers in one cycle, and a completion unit with
       a single free input would lose one of them. The ECO patch is confined
       to the injection controller, so the completion unit can't change with
       it.
     - serious for the ECO
     - The base revision already has one freed pulse per slot, and a
       completion unit that records up to four frees in one cycle, in any
       order, in a four-bit window above the count of freed barriers.
     - ``barrier_masks`` (four frees in one cycle) and ``random_mix`` on the
       ECO revision, and the completion window in ``table_full``.

Review of the first full pass
-----------------------------

A review of what landed with run R5 found ten faults (rows C1 to C10), each
shown by a figure of that run. They were worked in runs R6 to R8, whose
records are in ``runs/``. None of these runs reached sign-off, so each row
says what the flow's own figures show and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Repair on extracted wires was followed by a full reroute of every
       signal net, which moved hold and slew again (hold -4.3 ps at FF, data
       slew on 63 pins, R5).
     - serious
     - Repair runs in rounds on a fresh extraction each. Only new and resized
       cells move, only the wires of changed nets and of the data nets of
       neighbouring cells are removed, and a net that DRT-1231 names is
       released and routed again. The rounds' figures are logged.
     - R9 (``runs/r9_closure.rst``): two rounds, each routed clean in two calls of the router in sessions of their own (a stop on pin access releases the data nets within 3 um of the named cell; at most 20 passes a call). The extraction after each round equals sign-off's figures: hold +4.1 ps at FF, data slew and clock slew within the limits at sign-off. R8's round had stalled at 4 violations, and R9's first try at 1,122 with calls made in the session that had stopped.
   * - C2
     - Data slew of 0.400 ns at SS on two pins, the loads of ``scan_mode``:
       port buffering and slew repair pass over a net that case analysis
       holds constant, so the port drove a 280 um wire unbuffered.
     - serious
     - The flow lifts the case analysis of ``scan_mode`` for port buffering
       and slew repair. Slew and load are repaired with a 20% margin after
       routing.
     - R9 sign-off: no data pin over the slew or load limit at SS, TT or FF. R8's layout had 109 pins over at SS, the loads of twelve-load nets driven by ``AO21x1`` cells; round 1 repaired them with the margin.
   * - C3
     - Clock slew of 64.9 ps at TT on a flop of ``u_batch_queue.u_out``,
       whose six entries spread over 100 um along the dispatch paths.
     - moderate
     - A region beside the queue (R6) spread the completion table and cost
       160 ps of setup, and a trunk rule of double width and spacing (R7)
       stopped detailed routing from converging, so neither is kept. Leaves
       over 45 ps at SS are split by location on extracted wires.
     - R6 and R7 (``runs/r6_r7_trials.rst``); R9 split 21 leaves in two rounds, and sign-off read 58.9 ps of clock slew at TT (72.1 ps on R8's layout before the rounds).
   * - C4
     - Hold at FF missed after routing with a pre-route margin of 5 ps.
     - serious
     - Hold margin of 10 ps before routing, from the 9 ps lost between global
       routing and sign-off in R4, and 4 ps in the rounds after routing.
     - R9 sign-off: hold +4.1 ps at FF, +10.0 ps at TT, +16.8 ps at SS, in both modes. The rounds' hold margin after routing is 4 ps, since the flow's extraction gave sign-off's hold to the tenth of a ps (R5, and R8's layout signed off as routed).
   * - C5
     - Setup slack of +5.1 ps at sign-off, with no margin before routing,
       while the ECO lands on the injection loop.
     - moderate
     - Setup margin of 20 ps through placement, the tree and global routing,
       from the 14 ps lost in R4. Each round reports the worst slack from the
       gap registers and through the controller at SS.
     - R9: from the gap registers +146.5 ps at SS on round 2's extraction; through the controller -83.5 ps after round 1 and -1.5 ps after round 2, when the worst path (-15.4 ps) had moved to the completion outputs; +7.6 ps at sign-off after the flavour swap.
   * - C6
     - The SRAM clock lead is missed on three SRAMs (14.6, 31.3 and 32.0 ps
       against about 60).
     - minor
     - Three tries: the tree stage's taps (R3 to R5), a tap guessed by distance (worse, not kept), and moving SRAM buffers to other taps on extracted wires (R9's first try: the added load slowed the shared leaf by about 40 ps, hold -65.6 ps, dropped). The specification now takes the lead where the tree gives it and lets hold repair after routing cover an SRAM without it.
     - R9 sign-off: every path into and out of the SRAMs meets setup and hold at SS, TT and FF; leads on the final layout 3.3 to 73.7 ps (``runs/r9/round2_sram_clock.txt``). The pending row is removed.
   * - C7
     - Runs used 8 threads to routing and 12 for repair, while the flow
       defaulted to 4, so a clean build could not repeat the README figures.
     - moderate
     - ``THREADS = 8`` is a setting of the flow, and every stage stamp records
       it.
     - R8, and each row of ``runs/README.rst``.
   * - C8
     - The APB FIFO words were a crossing of scheme "other", taken on its
       reason alone.
     - moderate
     - Scheme "qualified", with the write-pointer synchronizer as qualifier.
       Removing that synchronizer from the configuration makes the check fail.
     - Crossings of sign-off.
   * - C9
     - The fill step placed fillers only, so the rows between SRAM columns,
       where the drop is worst, had no decoupling.
     - minor
     - Decaps from DECAPx10 down go into every gap after the last round, then
       fillers.
     - R8's layout filled and signed off, and R9: DRC 0 beyond the stock classes, LVS clean, static IR drop 2.03%.
   * - C10
     - The README showed the placed database of R1.
     - minor
     - The README shows the routed GDS of the sign-off run, rendered by
       ``make image``.
     - The README shows R9's routed GDS (``runs/r9/6_final.png``), the last whole run.

Review of the spare-cell plan
-----------------------------

The plan for release 1.1, a base with spare cells and the barrier rule on it
as a metal-only revision, had the same review before work on it began. It
found five faults (rows SR-1 to SR-5). Runs S1 and S2 and trials T1 to T3 are
in ``runs/s2_spare.rst``, the metal-only run M1 in ``runs/m1_metal.rst`` and
the signed-off pair S6 and M5 in ``runs/s6_balance.rst`` and
``runs/m5_metal.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The change puts the pass rule in series with the done bits, the slot
       release and the slot-order update. Mapped without repair on R9's
       layout it lost 280 to 500 ps, and the all-layer ECO closed only with
       resizing, new buffers and flavour swaps of base cells, none of which a
       metal-only change may do.
     - serious
     - The change is derived by hand so that the pass enters through the
       base's own late ``done_set`` terms and the slot order takes one late
       select. A trial on the spare base names the base cells on the changed
       paths that need a faster flavour, and the spare flow sets them before
       its last swap (``flow/metal_trial_swaps.txt``).
     - Trials T1 to T3: -381.6 ps (first form, pool spread), -119.3 ps (first
       form, compact pool), -56.3 ps before and -1.1 ps after 17 swaps (second
       form, S2). Sign-off of the metal-only revision on S2: run M1 (``runs/m1_metal.rst``),
       -44.5 ps. Run M3 named six more base cells on its worst path, which the
       spare base's tuning pass sets (``flow/metal_tune_swaps.txt``, run S5);
       sign-off of run M5 on S6: setup +11.3 ps at SS, SIGNOFF PASS
       (``runs/m5_metal.rst``).
   * - SR-2
     - The pool covered the pass rule, done bits and token choice only, while
       the mask load and the acknowledge test add 80 to 100 gates, and the mask
       flops' scan enables on an existing net took its slew to 0.40 ns in R9e.
     - serious
     - The pool is sized by type from the whole change, with half as much
       again, and holds a BUFx8 for the mask flops' scan enable
       (*cfgseq block specification*, Spare cells).
     - ``make metal-change-check`` holds the change to two thirds of each type
       of the pool and proves it; the stage's spare count is in
       ``runs/m1/metal_cells.txt`` and ``runs/m5/metal_cells.txt``; electrical
       check of M1 in ``runs/m1_metal.rst`` and of M5 (data slew 0.319 ns at SS,
       met) in ``runs/m5_metal.rst``.
   * - SR-3
     - Routing only the changed nets stopped the router on pin access in the
       controller's corner of the centre channel.
     - serious
     - The stage routes the changed nets in bounded calls of
       ``flow/route_call.tcl``, which also releases the data nets around a
       remaining marker or a pin that stopped the router.
     - M1's routing calls, with their markers and nets, in
       ``runs/m1_metal.rst``; M1 and M5 routed in one call with no violation;
       routing and DRC of their sign-off runs in ``runs/m1_metal.rst`` and
       ``runs/m5_metal.rst``.
   * - SR-4
     - Spares in the base flow would change every layout from global placement
       on, so the 1.0 pair would no longer rebuild and its fallback would fail
       sign-off.
     - serious
     - The spare base is a layout of its own (``SPARES=1``, ``build/spare``,
       ``signoff/cfgseq_spare.toml``). The base flow's rules and scripts give
       the base the same stages as before.
     - Run R11 rebuilt the base beside S2 with the flow of this release:
       its stage reports are compared with R9's in ``runs/r11_base.rst``.
   * - SR-5
     - The change moves the D pins of 62 base registers and the four ``sel``
       outputs onto new logic, superseded gates stayed as loads, and the
       frozen table left out the clock tree.
     - serious
     - The stage reconnects pins of base and spare cells, superseded base
       gates get their inputs tied and outputs left open, and
       ``signoff/cfgseq_metal.toml`` keeps the clock tree with the 16 mask
       flops excepted as new sinks.
     - ``make metal-change-check``; the stage's own DB-level proof (controller proved equal, no register of the block differs in simulation), and the frozen and equivalence checks of M1 in ``runs/m1_metal.rst`` and of M5 (0 changes beyond the 16 mask flops) in ``runs/m5_metal.rst``.

Later changes to the architecture get the same review before design work on
them starts.
