M1: the metal-only revision on spare base S2
============================================

M1 is ``make metal`` at six threads on S2's final database (flow of commit
235c4f6): the second form of the hand-derived change (``eco/metal``) bound
to spares and written as pin moves, then the changed nets routed in calls of
the router, the final stage, and the before-and-after timing of
``flow/eco_timing.tcl``.

The change on the database
--------------------------

``scripts/metal_patch.py`` bound the 200 new gates, the 16 mask flops and the
scan-enable buffer to pool spares nearest the base cells that their pins
reach (``m1/metal_cells.txt``)::

    new gates 200, mask flops 16, reconnected base pins 82, outputs moved 4, superseded gates 9, new nets 213
    metal: 1098 patch lines, 369 nets touched, 8 emptied nets removed
    eco check: controller proved equal; 0 registers and outputs of the block differ in simulation []

No cell was added, removed, moved or resized (the stage stops otherwise). The
16 mask flops join chain 8 after ``token_sent[6]``, ahead of
``candidate[11]``, and take their scan enable from ``net3172`` through the
pool's BUFx8. Their clock pins joined the leaves of the nearest controller
flops (six leaves, listed in ``m1/metal_cells.txt``).

The first routing call stopped on DRT-0222: three pool clusters (14, 24 and
29) had every input taken by the change, which left their tie nets with a
driver and no load. The stage now gives up such a net and leaves the tie's
output open (commit 235c4f6). The stage was run again from the start.

Routing
-------

The changed nets were routed in one call of the router (``5_1_metal_route1``,
six threads, in a session of its own on the unrouted database)::

    nets released in this call: 0
    5_1_metal call 1: 0 router violations

No marker was left and no pin stopped the router, so no unchanged data net
was released. The final stage found no gap to fill.

Sign-off
--------

``signoff run signoff/cfgseq_metal.toml -D base=build/spare -D flow=build/metal
-j 6 --record`` (``m1/signoff.txt``), with the 16 spare flops under
``[frozen] except`` as written by ``scripts/frozen_except.py --metal``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  size         2 of 2 items passed, 114 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  frozen       8 of 8 items passed, 328 s
    PASS  crossings    6 of 6 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 506 s
    PASS  parasitics   3 of 3 items passed, 652 s
    FAIL  electrical   7 of 13 items passed, 653 s
    FAIL  slack        39 of 42 items passed, 659 s
    PASS  corners      11 of 11 items passed, 659 s
    PASS  equiv        6 of 6 items passed, 756 s
    PASS  routing      6 of 6 items passed, 802 s
    PASS  macros       7 of 7 items passed, 826 s
    PASS  power        4 of 4 items passed, 958 s
    PASS  coverage     3 of 3 items passed, 1148 s
    PASS  bench        16 of 16 items passed, 1164 s
    PASS  exceptions   3 of 3 items passed, 1222 s
    FAIL  clocks       11 of 16 items passed, 1222 s
    PASS  constrained  19 of 19 items passed, 1223 s
    PASS  sdc          21 of 21 items passed, 1224 s
    FAIL  ir           1 of 2 items passed, 1241 s
    PASS  rtl          6 of 6 items passed, 1286 s
    PASS  gatesim      24 of 24 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 1944 s
    ERROR goals        2 of 5 items passed, 0 s
    SIGNOFF FAIL cfgseq_metal (not signed off): 25 passed; failed: ir, slack, clocks, electrical, goals; not applicable: antenna, levels, faults, record

The goals check stopped on an error of the configuration: its three
metal-only goals named figures that the frozen check already gives as their
formula. With the formula taken out, a run of ``frozen`` and ``goals`` alone
(``m1/signoff_goals.txt``) passed the three (no cell added, moved or
resized) and failed only on the locked goals, whose figures that run does not
measure. ``make metal``'s before-and-after report (``m1/metal_excerpt.txt``)
gives the injection loop at SS at 144.0 ps before and 44.1 ps after, hold at
FF from +1.9 to -1.6 ps, 515 nets rerouted and 156 reconnected.

The frozen check passed: no cell was added, moved, resized or removed against
S2, base layers and the clock tree held but for the 16 new sinks. Setup
misses by 44.5 ps at SS on two endpoints of the slot order, where trial T3 on
S2's tree database had -1.1 ps after its flavour swaps: the routed wires of
the changed nets cost about 43 ps there. The worst data slew is at the mask
load's AOI22 inputs that read the head mask bits (``head_data[506]`` and its
kind): each such net comes from a head register outside the channel and
now reaches several pool gates as well. S2's own 12 pins at FF remain. The hold miss
of 1.6 ps at FF is on SRAM data inputs of ``u_staging1``, far from the change;
its cause was not found in this run. The metal-only revision is not signed
off, and its items stand in ``signoff/pending``.

The clock leaves that took the mask flops, at TT on each revision's own
extraction (``make metal``'s leaf step, ``flow/metal_leaf.tcl``; read from
``build/metal/reports/leaves_base.txt`` and ``leaves_eco.txt`` after the
record above was first written):

=========================== ============== ===================
leaf                        sinks          worst slew at TT (ps)
=========================== ============== ===================
clknet_leaf_191_clk_regs    9 to 11        14.5 to 17.0
clknet_leaf_196_clk_regs    9 to 11        13.9 to 15.9
clknet_leaf_197_clk_regs    9 to 13        13.0 to 16.2
clknet_leaf_203_clk_regs    9 to 12        13.9 to 16.3
clknet_leaf_205_clk_regs    7 to 8         16.4 to 19.1
clknet_leaf_206_clk_regs    3 to 7         11.6 to 15.3
=========================== ============== ===================

The own checks on M1 (``make checks BUILD=build/metal``, ``m1/own_checks.txt``)
pass the scan shift simulation (chain 8 now 964 flops long, 4,539 bits
compared), the four-state simulation, the SLVT share, the link depth and the
outline, and fail the port-register check on ``m_axis`` (spread 103.3 ps at
SS, 63.7 ps at FF), as on S2.

Next attempts
-------------

- The slot-order path: the form of T3 still lets the pass reach the base's
  kept search of slots 0 and 1 five gates before ``oldest[0]``; a one-level
  fold as on slots 2 and 3 needs 24 AOI21x1 and 35 INVx1 in the pool, which
  means a new spare base.
- The mask load's slew: one pool buffer for each head mask bit, or the
  floor's BUFx2 spares near the head registers.
- Routing the changed nets with a timing-driven bias, or binding spares by
  slack instead of by distance.
