S3: a closing stage on the spare base's routed database
=======================================================

S3 is S2's build folder (``build/spare``) taken on by one more stage,
``5_5_close`` (``flow/close_rounds.py``, ``flow/close_clock.tcl``), between
the last flavour swap and the final stage, at S2's seven threads (flow of
commit ac37f60). The stage
answers the causes of S2's misses found in ``s2_spare.rst`` (Causes of the
four misses):

- a slow clock leaf, counted without the tree's dummy loads, gives its flops
  that lie more than 10 um from its buffer a buffer of the same size at their
  centre, fed from the same net;
- a leaf whose port registers lie more than 42 ps after the mean register
  latency at SS is clocked one level higher (its buffer's input moves to the
  net that feeds its parent);
- a buffer left without loads by these moves is removed, with its net;
- then the repair rounds' own session (``flow/route_repair.tcl``: slew, setup
  and hold repair on the extraction taken at the stage's start) and routing
  calls as in the rounds, and a last extraction for the stage's figures.

The static drop is not addressed by the stage.

Starts that were stopped
------------------------

- The first start reached global placement: the stamps of S2's first
  placement stages still held the base's inputs from the ``make image``
  incident (``s2_spare.rst``). It was stopped after the initial global
  placement and the scan stitching had run again at seven threads. Both came
  out equal to S2's own: the stamp of ``3_3_global``, which holds the
  stitched database's hash from S2's build, matched, and no later stage ran
  again. The two files that the incident had replaced are S2's again, and
  the stitching report equals the one that S2's sign-off read.
- The second start, with a lateness limit of 30 ps, listed 808 port
  registers as late, the pipe links' among them (443 to 458 ps against a
  mean of 408), and was stopped before it changed the database. The limit is
  now 42 ps.
- The third start found 312 of 784 port registers more than 42 ps late,
  lifted their 62 leaves and gave 11 leaves a buffer at their flops; its first routing call stopped on DRT-0222 at three buffers whose
  every load had moved (``clkbuf_5_2__f_clk_regs`` and two leaves of the
  output queue). The stage now removes such buffers.

The run
-------

The fourth start ran the stage through (``s3/close_clock.txt``,
``s3/close_repair.txt``, ``s3/5_5_close.txt``): 11 leaves given a buffer at
their flops, 62 leaves lifted for 312 late port registers, 3 buffers removed;
then the data repair inserted 11 buffers for 7 slew misses, swapped 47
flavours for setup and inserted 418 hold buffers for 332 hold misses, and
the changed nets (6,624, of them 5,014 neighbours' data nets) routed in one
call with no violation. The flow's own figures, before and after the
stage (setup at SS, hold at FF, the flow's extraction)::

    step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)
    before         14.1        1.9    25    0            109.5
    after          15.2       -7.0    12    0            110.7  router violations 0 (1 calls)

The clock slew column is the slowest clock edge at any clock pin, clock
gates included: 110.7 ps at the clock input of an output-queue clock gate
on ``clkbuf_leaf_21_clk``, which the stage does not split, since the net also
feeds buffers of the tree. The stage took 45 minutes, its routing call 33, beside the CI run of the
project's tests.

Sign-off of S3
--------------

``signoff run signoff/cfgseq_spare.toml -D flow=build/spare -j 6 --record``
(``s3/signoff.txt``, 37 minutes) gave SIGNOFF FAIL: 25 checks passed, slack
and ir failed, and clocks and electrical failed on items that stand in
``signoff/pending``. Its rebuilt check compared the views that were built
from S2, since S3's were still being written beside it; with S3's views
built and committed (``views/spare``), a run of that check alone
(``--only rebuilt``) passed its 6 items.

================================== ======================== ======================== ===========
item                               S2                       S3                       limit
================================== ======================== ======================== ===========
setup at SS                        +14.1 ps                 +15.2 ps                 0
hold at FF                         +1.9 ps                  **-7.0 ps** (24 ends)    0
data slew at SS                    **0.3406 ns** (13 pins)  met                      0.32 ns
data slew at FF                    **0.3258 ns** (12 pins)  **0.3259 ns** (12 pins)  0.32 ns
clock slew at TT                   **68.6 ps** (54 sinks)   43.9 ps                  60 ps
port register skew at SS           **76.2 ps** (102 over)   **66.7 ps** (188 over)   50 ps
static drop on VSS                 **3.06 %**               2.70 %                   3 %
placed cells                       56,471                   56,910
utilization                        61.0 %                   61.1 %
power at TT                        72.9 mW                  73.0 mW
================================== ======================== ======================== ===========

The ir check failed only on its pending row, which S3 no longer needs; the
row is gone. The drop's peak moved to ``delaybuf_10_clk`` at (80.6, 88.0) um
(18.9 mV). What the stage mended: the clock slew at TT (the leaves beside a
dummy load), the data slew at SS, and, without aiming at it, the drop. What
it did not: the port register skew, which fell by 9.5 ps at SS while more
registers went over, since lifting a leaf one level moved the host input's
registers only 3.8 ps earlier on average by the own check (the nets that the
lifted leaves joined took up to eleven more buffer inputs and slowed in
turn); the FF slew on ``net1962``; and hold, which the stage's repair timed
on the extraction from before its clock edits and which now misses by
7.0 ps on the pipe 3 flit outputs.

The own checks on S3 (``make checks BUILD=build/spare``, ``s3/own_checks.txt``)
pass the scan shift simulation (4,315 bits), the four-state simulation, the
SLVT share, the link depth and the outline, and fail the port-register check
on ``m_axis`` (spread 88.9 ps at SS, 60.3 ps at FF; S2: 103.2 and 63.7).

The spare base is not signed off. The metal-only revision M1 stands on S2,
whose folder was kept outside the repository before the closing stage ran;
it has not been made on S3. The next closing step is a hold and slew repair
on S3's own extraction, and for the port registers a tree edit that moves
the late leaves to a net of their own instead of onto their grandparent.
