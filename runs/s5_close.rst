S5: the spare base's closing stage with a tuning pass
=====================================================

S5 is S4's build folder (``build/spare``) taken on by a new last stage of
the closing stage, ``5_7_tune`` (``flow/close_tune.py``,
``flow/close_tune.tcl``), at seven threads (flow of commit a74fb1a). The
stages up to ``5_6_trim`` are S4's and were not run again (their stamps were
unchanged). It answers the two misses of S4's sign-off:

- Port register skew at SS, 53.3 ps against 50 ps (59 of 784 over,
  ``pipe2_flit_data[51]``). The latency that sign-off measures is against the
  mean of all registers of ``clk`` (407.9 ps at SS), and the port registers
  lie at the die's edge, 27.6 ps later than that mean on average. On S4's
  final database and sign-off extraction at SS (a probe session, not part of
  the flow), the late registers' own clock path, their leaf buffer and the
  closing stage's relays and twins, given the SLVT flavour in place, brought
  the latest from 53.3 to 45.3 ps (49 buffers, all registers later than
  42 ps). A threshold of 38 ps (92 buffers) gave 45.5 ps: below that the
  tree's shared upper levels set the figure. The shared levels keep their
  flavour so that the mean moves little (407.9 to 407.6 ps).
- Static drop on VSS, 3.08 % against 3 % (21.5 mV at ``delaybuf_10_clk``,
  80.6 by 88.0 um). That delay buffer ends a row beside an SRAM, where the
  rail is fed from one side, and five relays' first buffers (each 9 to
  17 uW) sat 2.4 to 6.2 um from it and from ``delaybuf_9_clk``. Sign-off's
  own drop analysis, run again on S4's layout and power with those five
  buffers moved 10 um out (a probe), gave 2.96 %, the worst point then
  being ``clkbuf_leaf_21_clk`` (64.9 by 29.2 um, 20.74 mV), as in S4.

The tuning pass also gives the SLVT flavour to six controller cells on the
metal-only revision's worst path (run M3, ``flow/metal_tune_swaps.txt``),
so that the spare base carries that change's margin.

The stage
---------

``flow/close_tune.tcl``, on the routed database of ``5_6_trim`` and its
extraction:

1. the cells of ``TUNE_PATH_SWAPS`` take the listed flavour at their size;
2. every port register later than the mean register latency by more than
   ``TUNE_PORT_LATE_PS`` (42 ps) at SS has its clock path walked up from the
   flop through its leaf buffer (``clkbuf_leaf_*``) and the closing stage's
   relays and twins; those buffers take the SLVT flavour of their cell;
3. every relay's first buffer within ``TUNE_ROOT_CLEAR_UM`` (8 um) of a delay
   buffer of the clock root moves out along the line from that delay buffer
   to ``TUNE_ROOT_AWAY_UM`` (16 um) from it, and is legalized with every
   other cell locked; its two nets lose their wires.

Flavours share outline and pins, so the swaps move no wire. Then the moved
nets are routed and extracted, ``flow/route_repair.tcl`` repairs on that
extraction, and the result is routed and extracted again, as in the last
pass of S4.

Three starts were stopped before the one reported here: the first by hand,
in its first extraction, to add the path cells; the next two on errors in
the new script (a Tcl expression and an unknown method) before anything was
written. The fourth ran through, in 76 minutes.

The run
-------

From ``s5/5_7_tune.txt`` (setup at SS, hold at FF, slew and load against the
Liberty limits, slowest clock edge, port registers against the mean register
latency at SS)::

    step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)  port offsets (ps)  late (> 42 ps)
    before         12.8        4.1     0    0            111.8   -36.3 to +53.3    181
    edits          12.8        1.7     0    0            110.5   -36.0 to +45.7     28  router violations 0 (1 calls)
    repair         12.8        4.4     0    0            110.5   -36.0 to +45.7     28  router violations 0 (1 calls)

From ``s5/close_tune.txt``: 49 clock buffers took the SLVT flavour (181
port registers were later than 42 ps), the six path cells took it, and the
five first buffers moved. The legalizer found no free site at 16 um and
placed them 7.8 to 10.3 um from the nearest delay buffer of the root (final
database, centre to centre)::

    clkbuf_5_3__f_clk_regs_relay_near_0   (86.7, 88.7) to (92.1, 84.6)   9.2 um from delaybuf_9_clk
    clkbuf_5_0__f_clk_regs_relay_near_0   (86.6, 88.2) to (92.1, 85.2)   9.3 um from delaybuf_9_clk
    clkbuf_5_2__f_clk_regs_relay_near_0   (84.4, 86.3) to (86.2, 96.8)  10.3 um from delaybuf_10_clk
    clkbuf_5_14__f_clk_regs_relay_near_0  (85.1, 89.2) to (87.9, 90.9)   7.8 um from delaybuf_10_clk
    clkbuf_5_4__f_clk_regs_relay_near_0   (84.8, 84.9) to (87.1, 95.2)   9.6 um from delaybuf_10_clk

Sign-off's drop analysis on S5's final database with S4's instance power
(a probe; S5's three new hold buffers have no power in it) gave 2.96 %, at
``clkbuf_leaf_21_clk`` again.

The repair added 3 hold buffers. Every routing call ended with no violation.

Sign-off
--------

``signoff run signoff/cfgseq_spare.toml -D flow=build/spare -j 6 --record``
(``build/signoff/cfgseq_spare_s5``, 35 minutes; ``s5/signoff.txt``), after
the views were regenerated from S5 (``make views-commit REV=spare``) and the
two pending rows of the spare base taken out: **SIGNOFF PASS, 29 passed**
(not applicable: frozen, antenna, levels, faults, record).

================================ =========== ===========
item                             S4          S5
================================ =========== ===========
setup, func, SS                  +12.8 ps    +12.8 ps
hold, func and shift, FF         +2.5 ps     +2.3 ps
port register skew, SS           53.3 ps     45.7 ps
port register skew, TT           38.9 ps     32.4 ps
port register skew, FF           31.3 ps     25.9 ps
clock slew, TT                   39.3 ps     39.3 ps
data slew, SS (limit 0.32 ns)    met         0.255 ns
static drop, VSS                 3.08 %      2.95 %
static drop, VDD                 2.50 %      2.41 %
power                            73.5 mW     73.6 mW
================================ =========== ===========

The worst VSS drop is now at ``clkbuf_leaf_21_clk`` (20.6 mV), 0.4 mV under
the limit; the old point, ``delaybuf_10_clk``, is below it.

Own checks
----------

``make checks BUILD=build/spare CHECKS_DIR=build/checks/spare_s5``
(``s5/own_checks.txt``): every check passes except the m_axis port
registers' spread at SS, 72.7 ps against 60 ps (S4 77.0 ps): the 81
``m_axis_tdata`` registers sit at 380.1 to 383 ps, below the completion
unit's data clock gate, and ``completion_count[2]`` at 452.8 ps, on a leaf
at the die's west edge. Run S6 (``s6_balance.rst``) answers it.

