S4: the spare base's closing stage in passes, with port relays
===============================================================

S4 is S2's build folder (``build/spare``) taken on by the reworked closing
stage: ``5_5_close`` (``flow/close_rounds.py``, ``flow/close_clock.tcl``) in
two passes from S2's last flavour swap, then ``5_6_trim``
(``flow/close_trim.py``, ``flow/split_slew.tcl``), at seven threads (flow of
commit f13a77c). It answers the three items that S3 left:

- Hold and FF slew. S3's stage repaired on the extraction taken before its
  clock edits. Each pass now repairs on the extraction of the pass before,
  and the last pass routes and extracts its own clock edits before it
  repairs, so that hold repair times the edited leaves on their wires.
- ``net1962``. Its far 12 AO21 inputs stayed at 0.326 ns at FF through S3
  and both passes of S4, since repair sizes and buffers by its own wire
  estimate and never counted them. ``flow/split_slew.tcl`` moves the loads
  of a net whose extracted slew passes 80% of the limit to a copy of their
  driver at their centre (registers are never copied).
- Port register skew. S3 lifted late leaves onto their grandparent net,
  which then carried up to eleven more buffer inputs and made the pipe link
  registers 20 ps later. S4 gives the late leaves of one parent a relay of
  two buffers of the parent's size: one beside a driver higher in the tree,
  on that driver's net, so that the net gains a short stub, and one at the
  leaves' centre, driving them alone.

Starts that were stopped
------------------------

- The first start gave each late group a single driver at its centre, fed
  from the parent's input net. A probe on S2's database with placement
  parasitics (not part of the flow) showed the pipe link groups unchanged
  and ``clkbuf_5_1__f_clk_regs``'s registers 30 ps later, through the long
  branch that the driver added to ``clknet_3_0_0_clk_regs``. It was stopped
  in its first repair. The same probe gave the relay 13 to 24 ps on the host
  input from two levels above the parent and 27 to 56 ps from three.
- The first start of the last pass copied a register
  (``u_injector2.head_q[113]``) for one far load, and was stopped before
  routing. Registers are no longer copied.

The run
-------

The flow's own figures (setup at SS, hold at FF, slew and load against the
Liberty limits, the slowest clock edge at any clock pin, and the port
registers' latency against the mean register latency at SS), from
``s4/5_5_close.txt`` and ``s4/5_6_trim.txt``::

    step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)  port offsets (ps)  late (> 45 ps)
    before         14.1        1.9    25    0            109.5   -36.6 to +76.2    156
    pass 1         26.1        0.4    12    0            110.6   -35.9 to +53.0    164
    pass 2         15.1       -4.3    12    0            111.3   -36.3 to +50.7    160

    step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)  port offsets (ps)  late (> 46 ps)
    before         15.1       -4.3    12    0            111.3   -36.3 to +50.7    134
    edits          12.8       -4.3     0    0            111.8   -36.3 to +53.4     82
    repair         12.8        4.1     0    0            111.8   -36.3 to +53.3     82  router violations 0 (1 calls)

Pass 1 relayed the host input's three groups and six pipe link groups from
three levels above their parent (``s4/close_clock.txt``). The host input's
registers went from 76.2 ps to under 40 ps late. Pass 2 relayed eleven more
pipe link groups and moved one relay a level higher. Its repair, still
timed before its own clock edits were extracted, left hold at -4.3 ps on
scan paths out of the newly relayed pipe 3 registers. The last pass split
``net1962`` (38 of 86 loads to ``wire1979_far_0``, ``s4/split_slew.txt``),
relayed six groups from two levels above their parent, routed these edits in
two calls (the first stopped on pin access at ``net3103`` and the second
released its nets), and then repaired 18 hold endpoints with 19 buffers on
the new extraction (``s4/close_repair.txt``).

What limits the skew: by pass 2, nine relays fed from ``clknet_2_2_0_clk_regs``
had made that level-2 net slower for every leaf below it, so each pass
found new groups late by a few ps. The last pass's relays from two levels up
keep the leaves' depth and were expected to gain on the wire alone; on the
extraction, the five leaves of ``clkbuf_5_5__f_clk_regs`` and the six of
``clkbuf_5_21__f_clk_regs`` came out 3 to 7 ps later than before (47.2 to
53.5 ps and 50.5 to 53.0 ps), while the relays of ``clkbuf_5_17__f``,
``5_27__f`` and ``5_31__f`` took their leaves under 46 ps. The stage took
95 minutes for its two passes and 45 minutes for the last one.

Sign-off of S4
--------------

``make views-commit REV=spare`` wrote S4's views first (LEF unchanged,
byte-equal to the base's; Liberty and SDC new), then ``signoff run
signoff/cfgseq_spare.toml -D flow=build/spare -j 6 --record --out
build/signoff/cfgseq_spare_s4`` (``s4/signoff.txt``, 36 minutes) gave
SIGNOFF FAIL: 25 checks passed, clocks was open on port register skew at SS,
ir failed on the drop on VSS, and slack and electrical failed only because
their pending rows from S3 had nothing left to cover. Those two rows are
removed, and a row for the drop is added.

================================== ======================== ======================== ===========
item                               S3                       S4                       limit
================================== ======================== ======================== ===========
setup at SS                        +15.2 ps                 +12.8 ps                 0
hold at FF                         **-7.0 ps** (24 ends)    +2.5 ps                  0
data slew at FF                    **0.3259 ns** (12 pins)  met                      0.32 ns
clock slew at TT                   43.9 ps                  39.3 ps                  60 ps
port register skew at SS           **66.7 ps** (188 over)   **53.3 ps** (59 over)    50 ps
port register skew at TT, FF       **57.4, 53.0 ps**        38.9, 31.3 ps            50 ps
static drop on VSS                 2.70 %                   **3.08 %**               3 %
placed cells                       56,910                   57,380
utilization                        61.1 %                   61.2 %
power at TT                        73.0 mW                  73.5 mW
================================== ======================== ======================== ===========

The worst port register is ``pipe2_flit_data[51]`` (461.2 ps against a mean
of 407.9 ps at SS). The drop's peak stays at ``delaybuf_10_clk`` (80.6,
88.0 um), 21.5 mV against S3's 18.9 mV: the first buffers of the host
input's three relays sit beside ``clkbuf_2_0_0_clk_regs`` at 84 by 87 um,
among the tree's root buffers, so three more BUFx12 switch there at each
edge. The grid is S2's.

The own checks on S4 (``make checks BUILD=build/spare
CHECKS_DIR=build/checks/spare_s4``, ``s4/own_checks.txt``) pass the scan
shift simulation (4,315 bits), the four-state simulation, the SLVT share,
the link depth and the outline. The port-register check fails on ``m_axis``
only (spread 77.0 ps at SS, 40.6 ps at FF; S3 88.9 and 60.3 ps). The host
input (``s_axis``) now spreads 22.6 ps at SS.

What is open
------------

The spare base is not signed off. Two closing steps are left. For the skew,
relays should share one first buffer per upper net, and the five relays whose
leaves came out later should be fed one level higher. For the drop, the
relays' first buffers should sit a few rows away from the root buffers.
Neither was run. The metal-only revision has not been made on S4 with the
sign-off run. Its runs on S3 (M2) and S4 (M3) have the flow's figures only.
