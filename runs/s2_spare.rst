S1 and S2: the spare base, and trials of the metal-only change on it
=====================================================================

The spare base is the base flow with one more stage, ``2_4_spares``
(``flow/spares.tcl``), between the floorplan and global placement. Its build
folder is ``build/spare``, its thread count seven, and it takes the base
build's netlist and floorplan, whose inputs it shares. Both runs were started
with ``make spare`` beside the base rebuild R11 at eight threads.

S1: the pool up the whole channel
---------------------------------

S1 (commit 1205679) spread the 34 pool clusters evenly up the centre channel,
from 30 to 110 um. The stage placed 957 spares (``s1/spares.txt``)::

    standard-cell rows 23565.9 um2; floor clusters 59 of 69 points of a 20.0 um grid on rows (24 off the rows); pool clusters 34
    spares 957 of 44372 cells before placement, fill and taps aside (2.16%)

Placement then put 1,041 of the controller's 1,180 cells between 30 and 50 um,
at the south end of the channel, so most of the pool lay 20 to 60 um away
from the logic that it was meant for.

Trial T1 applied the first form of the change (``eco/metal``, commit c8531bf)
to S1's tree database (``make metal-trial``, flow/metal_trial.tcl, four
threads) and timed it at SS on placement estimates (``s1/trial.txt``,
``s1/trial_worst_path.txt``):

================================================== ==================
T1, worst setup slack at SS                        ps
================================================== ==================
spare base without the change                      +0.3
with the change                                    -381.6
after 86 flavour swaps of base cells on its paths  -301.0
================================================== ==================

The worst path ran from ``busy[1]`` through the base choice to the
``token_set`` net ``_1373_`` (eight loads, 157 ps) and then through eleven
spare gates to ``ahead[7]``. The spare part alone took 586 ps, much of it in
wires of 20 um and more driven by x1 gates. S1 was stopped in detailed routing
and its folder kept as ``build/spare_s1``.

S2: the pool in a band at the south end
---------------------------------------

S2 (commit 270e53d) keeps the pool to a band 34 um tall at the channel's south
end (``SPARE_POOL_BAND_UM``). Its placement put 926 controller cells between
30 and 50 um, among the pool between 30 and 64 um, and its placed database
passes the floorplan check.

Trial T2 applied the same first form of the change to S2's tree database
(``s2/trial_attempt1.txt``):

================================================== ==================
T2, worst setup slack at SS                        ps
================================================== ==================
spare base without the change                      +1.6
with the change                                    -119.3
after 50 flavour swaps of base cells on its paths  -39.7
================================================== ==================

The compact pool gained 262 ps before any swap. What is left runs to the slot
order (``ahead[7]`` and ``oldest[0]``), where the first form lets the pass
reach the base ``kept`` gates five gates ahead of the D pins.

Trial T3 took the second form of the change (``eco/metal``, commit 975f8a5)
to the same database (``s2/trial_attempt2.txt``,
``s2/trial_attempt2_worst_path.txt``): -56.3 ps with the change, and -1.1 ps
after 17 flavour swaps of base cells on its paths. The pass now enters through
the base's own ``done_set`` terms, so ``done``, ``busy`` and ``freed_q`` take no
new gate at their D pins, and what is left runs through the base's kept search
of slots 0 and 1 to ``oldest[0]`` and ``ahead[7]``. Fifteen of the swaps went
into ``flow/metal_trial_swaps.txt``; two hold buffers were left out, since a
faster hold buffer costs hold at FF.

S2 to the final database
------------------------

S2 ran to its GDS in 182 minutes at seven threads, beside R11. Detailed
routing converged in four passes. The stage figures are the flow's own::

    5_route: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0, instances 62474, utilization 60.8%
    5_3_round0: wns max -3.0, tns max -3.0, wns min -5.9, tns min -386.6, instances 62474, utilization 60.8%
    5_3_round1 call 1: stopped on pin access at net10301 {u_prefetch2.entry_data\[248\]$_DFF_P_}
    5_3_round1 call 2: 0 router violations
    5_3_round1: wns max 0.0, tns max 0.0, wns min -4.1, tns min -24.7, instances 62980, utilization 60.9%
    5_3_round2 call 1: 0 router violations
    5_3_round2: wns max -4.1, tns max -7.2, wns min 0.0, tns min 0.0, instances 63123, utilization 61.0%
    trial swaps: 14 applied, 0 cells not in the database
    before: setup -4.1 ps, hold 1.9 ps
    after: setup 14.1 ps, hold 1.9 ps, 2 cells swapped

One of the fifteen trial swaps found its cell in SLVT already.

While S2's sign-off ran, ``make image BUILD=build/spare`` (without
``SPARES=1``) took that folder for a base build and rebuilt its synthesis,
floorplan and initial placement before it was stopped. Synthesis and
floorplan came out equal to the base's, which S2 had copied, but
``3_1_global.odb`` and the stamps of the first stages are now the base's, and
the stage's run also rewrote ``reports/scan_chains.txt``. That report was put
back from the metal-only stage's copy, taken at 07:47 before the damage, less
the 16 flops that the stage adds to chain 8, and the scan shift simulation
then agreed with it. The later stages, the final database and its GDS are
S2's. The Makefile now builds ``build/spare`` as the spare base whatever
target names it. The picture (``s2/6_final.png``) was rendered from S2's GDS by
``flow/gds_image.py`` directly.

Sign-off of S2
--------------

``signoff run signoff/cfgseq_spare.toml -D flow=build/spare -j 4 --record``
(``s2/signoff.txt``) gave SIGNOFF FAIL: 26 checks passed, among them slack
(setup +14.1 ps at SS, hold +1.9 ps at FF, both modes at SS, TT and FF),
equivalence, LVS, DRC, routing, bench, gatesim and mutants, and three checks
failed on four items. It counted 56,471 placed cells (R9: 51,202), a
utilization of 61.0 %, and 72.9 mW at TT. The 957 spares are 1.7 % of the
placed cells; the rest of the growth over R9 is repair and hold buffers.



============================ ================================= ===========
item                         S2                                limit
============================ ================================= ===========
data slew at SS (and FF)     0.3406 ns on 13 pins (12 at FF)   0.32 ns
clock slew at TT             68.6 ps on 54 sinks               60 ps
port register skew at SS     76.2 ps, 102 of 784 registers     50 ps
static drop on VSS           3.06 % (21.4 mV)                  3 %
============================ ================================= ===========

The base's repair rounds split a clock leaf over 45 ps at SS and delay a
port register that is early. In S2 the worst port register,
``u_dma_rx.in_flit[60]``, is late (484.6 ps against a mean of 408.4 at SS),
which the rounds do not handle, and the leaves over 60 ps at TT were not over
the rounds' threshold on their extraction. The slew misses are D pins of
``u_prefetch1.entry_data`` and their drivers, and the drop peaks at
``clkbuf_leaf_21_clk``. None of the four was diagnosed further in this run.
The spare base is therefore not signed off, and the four items stand in
``signoff/pending``.

Causes of the four misses
-------------------------

Read later from S2's sign-off folder: its layout and parasitics in OpenROAD
sessions at TT and SS with the functional SDC (queries typed for the purpose,
not committed), its static-drop inputs and results, and the flow's own round
table (``build/spare/reports/5_3_rounds.txt``)::

    round  setup (ps)  hold (ps)  slew  cap  clock slew (ps)
    0            -3.0       -5.9    86    0            113.5
    1            11.7       -4.1    12    0            109.7
    2            -4.1        1.9    25    0            109.5

The base's rounds (R11, same flow) ended at 0 slew violations and 64.9 ps.
S2's rounds stopped at their limit of two with 25 slew violations and a
clock edge of 109.5 ps at SS on their own extraction, and the flow went on.

- Clock slew. The worst sink, ``u_batch_queue.u_out.entry_data[142]``, hangs
  on ``clknet_4_2__leaf_u_batch_queue.u_out.g_entry[4].u_gate.gclk``: a
  BUFx12 at (80.1, 67.8) um beside the tree's dummy load ``clkload913``,
  driving ten flops at x 32 to 40 um, y 26 to 41 um, about 45 um away. The
  rounds split a slow leaf only when no buffer hangs on it, so that no upper
  net of the tree is split, and the dummy load is a buffer: eleven such
  leaves of the output queue's gated branches were never split.
- Port register skew. The host input's 131 registers lie at 448.7 to
  484.6 ps at SS (mean 469.2) and ``m_axis_tlast`` and the completion
  head index at about 484, against a mean register latency of 408.4 ps. The
  rounds delay early port registers only. The pipe links' registers lie at
  443 to 458 ps, inside the limit.
- Data slew. ``prefetch_push_data[353]`` runs from an AO21x1 at (194.2, 59.1)
  to twelve flops of ``u_prefetch1`` at y 120 to 122 um, a wire of about
  62 um (0.341 ns at SS); at FF the worst is ``net1962``, a BUFx24 driving
  about 70 AO21 inputs spread over 30 um. Both are among the slew misses
  that the rounds left.
- Static drop. S2's VDD and VSS grids equal R9's shape for shape (49,527
  special wire shapes each, compared by script), and the power that sign-off
  gives the cells differs by 1% in all (72.9 against 72.1 mW). The peak lies
  on the row under the SRAM row's south edge, at the leaf buffer
  ``clkbuf_leaf_21_clk`` (BUFx8, 28.2 uW; it drives two SRAM clock buffers, a
  delay buffer and two clock gates of the output queue). The cells within
  8 um of the peak draw 60.0 uW, against 28.2 uW at the same place in R9,
  whose largest there was a BUFx12 of 9.5 uW. The miss is 0.4 mV (21.4 mV
  against 21.0).
