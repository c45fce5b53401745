S6: the spare base with its m_axis registers balanced
=====================================================

S6 is S5's build folder (``build/spare``) with one more stage,
``5_8_balance``, and the final stage after it, at seven threads (flow of
commit 17b70d3). Every stage up to ``5_7_tune`` is S5's and was not run
again (unchanged stamps).

Cause
-----

S5 passed sign-off, and of the project's own checks only the port register
spread of the m_axis interface failed: 72.7 ps at SS against 60 ps
(``s5/own_checks.txt``). The *cfgseq block specification* (section Port
registers) holds the port registers of one interface within 60 ps of each
other. The 81
``m_axis_tdata`` registers sat at 380.1 to 383 ps, all below the completion
unit's data clock gate (``u_completion.u_data_gate.u_icg``), its root buffer
and eight level-3 buffers, which clock them alone; ``completion_count[2]``,
also at the interface, sat at 452.8 ps on a leaf at the die's west edge.

The stage
---------

``5_8_balance`` gives the gate and the nine buffers the RVT flavour at their
size (``flow/port_balance_swaps.txt``, applied by ``flow/trial_swaps.tcl``,
which checks that each new cell keeps the outline). No wire moves, so the
stage neither routes nor repairs. On S5's final database and extraction (a
probe session at SS and FF, not part of the flow), the swaps moved the
``m_axis_tdata`` registers from 380.1 to 405.9 ps at SS (the mean register
latency is 407.7 ps), the m_axis spread to 46.9 ps at SS and 28.5 ps at FF,
and left setup at +12.8 ps at SS and hold at +2.3 ps at FF; the worst hold
slack into an ``m_axis_tdata`` register at FF stayed 32.0 ps, and the
outputs ``m_axis_tdata`` keep over 340 ps of setup at SS.

The stage's report (``s6/balance.txt``)::

    cells swapped 10
    cells not found 0

Sign-off
--------

After ``make views-commit REV=spare`` from S6, ``signoff run
signoff/cfgseq_spare.toml -D flow=build/spare -j 6 --record``
(``build/signoff/cfgseq_spare_s6``, 27 minutes; ``s6/signoff.txt``):
**SIGNOFF PASS, 29 passed** (not applicable: frozen, antenna, levels,
faults, record). Its figures against S5's:

================================ =========== =========== ===========
item                             S5          S6          limit
================================ =========== =========== ===========
setup, func, SS                  +12.8 ps    +12.8 ps    0
hold, func and shift, FF         +2.3 ps     +2.4 ps     0
port register skew, SS           45.7 ps     45.5 ps     50 ps
port register skew, TT / FF      32.4 / 25.9 32.3 / 25.8 50 ps
clock slew, TT                   39.3 ps     39.3 ps     60 ps
data slew, SS                    0.255 ns    0.255 ns    0.32 ns
static drop, VSS / VDD           2.95 / 2.41 2.95 / 2.41 3 %
power                            73.6 mW     73.6 mW
placed cells                     57,383      57,383
utilization                      61.2 %      61.2 %
================================ =========== =========== ===========

Own checks
----------

``make checks BUILD=build/spare CHECKS_DIR=build/checks/spare_s6``
(``s6/own_checks.txt``): every check passes, the scan shift simulation
through all 16 chains, the four-state simulation, the SLVT share (1,512 of
57,383, 2.6 %), the port registers (m_axis 405.9 to 452.8 ps at SS, spread
46.9 ps; 28.5 ps at FF), the pipe link depths and the outline.

Its release run, ``signoff run signoff/cfgseq_spare.toml -D
flow=build/spare_s6 --release -j 6`` at commit 2dacd2b (``s6/release.txt``,
34 minutes), gave SIGNOFF PASS, 30 passed.

S6 is the spare base of release 1.1. The picture in ``s5/6_final.png`` is
S5's routed GDS; S6 changes no shape of it, only the cell of ten clock
instances.

What stays weak
---------------

- VSS drop keeps 0.4 mV of margin (20.6 mV at ``clkbuf_leaf_21_clk``, whose
  rail segment at 29.16 um runs 57 to 68 um at over 18.7 mV).
- Hold at FF keeps 2.4 ps, on ``scan_in[0]`` into a prefetch flop's scan
  input, as since S2.
- The m_axis spread is met by making the data registers later (the rule in
  ``flow/port_balance_swaps.txt`` is a list for this layout, not a query
  that would follow a new placement).

