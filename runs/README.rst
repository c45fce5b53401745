Runs
====

One row per run that decided something. Timing is the flow's own estimate at
the stage reached (SS for setup, FF for hold, 30 ps and 8 ps uncertainty, 5%
derates) unless the row says sign-off. Each run has a record beside this
table. The thread count was not recorded before R4 (shown as ?).

===== ======= ======= ========= ============== =========== ============= ======== ======================= ============= ============
run   commit  threads stage     setup WNS (ps) TNS (ps)    hold WNS (ps) overflow DRC                     instances     utilization
===== ======= ======= ========= ============== =========== ============= ======== ======================= ============= ============
R1    47b0ba8 ?       placed    0.0            0.0         (before tree) not run  not run                 50,245        57.2%
R1    47b0ba8 ?       tree      -0.2           -0.2        0.0           not run  not run                 57,771        59.8%
R2    47b0ba8 ?       global    0.0            0.0         0.0           0        not run                 58,138        59.9%
R3    c93ece2 ?       placed    0.0            0.0         (before tree) not run  not run                 50,257        57.2%
R3    c93ece2 ?       tree      -1.0           -1.0        0.0           not run  not run                 56,158        59.5%
R3    c93ece2 ?       global    0.0            0.0         0.0           0        not run                 56,287        59.5%
R3    c93ece2 ?       detailed  not timed      not timed   not timed     0        0 (router)              lost at fill  lost at fill
R4    01b2a89 8       sign-off  -14.0          -28.3       -3.9          0        0                       49,635 placed 59.5%
R5    bf08ed8 8, 12   sign-off  +5.1           0.0         -4.3          0        0                       50,292 placed 59.7%
R6    9033e63 8       tree      -160.6         -5,124.1    0.0           not run  not run                 57,462        59.8%
R7    9033e63 8       detailed  -1.5 (tree)    -1.5 (tree) 0.0 (tree)    0        2,200 (router, stopped) 57,115 (tree) 59.7% (tree)
R8    9033e63 8       round 1   -11.9 (routed) -41.9       -8.7          0        4 (router, stopped)     57,369        59.8%
R9    387dae8 8       sign-off  +7.6           0.0         +4.1          0        0                       51,202 placed 59.9%
R9e   31b188b 6       sign-off  -133.8         -276.4      +4.1          0        0                       51,404 placed 59.9%
R9f   2d35a65 6       sign-off  -46.2          -76.5       +4.1          0        0                       not counted   59.9%
R9g   51e8a6b 6       sign-off  +5.9           0.0         +4.1          0        0                       not counted   59.9%
R10   a924ff9 8       sign-off  +7.6           0.0         +4.1          0        0                       51,202 placed 59.9%
S1    1205679 7       tree      0.0            0.0         0.0           not run  not run                 61,053        60.6%
S2    975f8a5 7       sign-off  +14.1          0.0         +1.9          0        0                       56,471 placed 61.0%
S3    ac37f60 7       sign-off  +15.2          0.0         -7.0          0        0                       56,910 placed 61.1%
S4    f13a77c 7       sign-off  +12.8          0.0         +2.5          0        0                       57,380 placed 61.2%
S5    a74fb1a 7       sign-off  +12.8          0.0         +2.3          0        0                       57,383 placed 61.2%
S6    17b70d3 7       sign-off  +12.8          0.0         +2.4          0        0                       57,383 placed 61.2%
M1    235c4f6 6       sign-off  -44.5          -81.1       -1.6          0        0 (router)              56,471 placed 61.0%
M2    70fea2b 6       final     -5.5           -12.9       -7.0          0        0 (router)              56,910 placed 61.1%
M3    ffbccd4 6       final     -3.4           -3.4        -3.2          0        0 (router)              57,380 placed 61.2%
M5    5090e95 6       sign-off  +11.3          0.0         +2.6          0        0 (router)              57,383 placed 61.2%
R11   1205679 8       swap      +7.6           0.0         +4.1          0        0                       not counted   59.9%
R11   1205679 8       sign-off  +7.6           0.0         +4.1          0        0                       51,202 placed 59.9%
===== ======= ======= ========= ============== =========== ============= ======== ======================= ============= ============

- R1: `r1_first_placement.rst`.
- R2: `r2_global_route.rst`.
- R3: `r3_second_build.rst`.
- R4: `r4_first_signoff.rst`. Its timing is sign-off's, on extracted wires, at
  SS for setup and FF for hold; DRC counts markers beyond the stock rule
  classes, and instances exclude fill and taps.
- R5: `r5_repair_after_route.rst`, with the same conventions as R4. It ran at
  eight threads to detailed routing and twelve for repair.
- R6 and R7: `r6_r7_trials.rst`. Each is R8's flow with one change (the output
  queue region, the trunk rule), and its figures are the flow's estimate at
  the stage where it was stopped.
- R8: `r8_closure.rst`. Its timing is the flow's own extraction of the routed
  layout before the first repair round; it was stopped in that round's routing.
- R9: `r9_closure.rst`. R8's stages up to detailed routing, then the repair
  rounds, the flavour swap and the final stage of commit 387dae8, at eight
  threads; sign-off's figures, with
  the same conventions as R4. SIGNOFF PASS.
- R9e: ``r9_eco.rst``. The barrier-rule ECO (``make eco``) on R9's layout,
  at six threads: five tries, the row is the third, whose flow is the
  committed one. Sign-off's figures of the ECO revision
  (``signoff/cfgseq_eco.toml``): SIGNOFF FAIL on setup, data slew, the
  frozen list and the record.
- R9f: ``r9f_eco.rst``. The ECO on R9's layout again, at six threads, three
  tries; the row is the eighth, the committed flow (scan-enable buffer, two
  repair passes, load isolation). Sign-off's figures: setup missed, every
  other item passes but the record.
- R9g: ``r9g_eco.rst``. The ECO on R9's layout a third time, at six threads,
  four tries; the row is the twelfth, the committed flow (scan flops in the
  last flavour swap, the isolation's view mended). Its first three passes
  are R9f's, unchanged. Sign-off's figures: SIGNOFF PASS.
- R10: ``r10_clean_build.rst``. The whole base flow from a clean checkout of
  a924ff9 in an empty build folder, at eight threads: the same layout and
  figures as R9, byte for byte. SIGNOFF PASS.
- S1: ``s2_spare.rst``. The first spare base, with the pool spread up the
  whole centre channel; stopped in detailed routing after trial T1 showed
  the pool too far from the controller.
- S2: ``s2_spare.rst``. The spare base with the pool at the channel's south
  end, beside R11 at seven threads; trials T2 and T3 on its tree database.
  Sign-off meets setup and hold at every corner and fails on data slew,
  clock slew, port register skew and static drop (not signed off).
- S3: ``s3_close.rst``. S2's folder taken on by the closing stage
  ``5_5_close`` at seven threads (flow of commit ac37f60). Sign-off's figures: clock slew, data slew at
  SS and static drop now met; hold at FF, data slew at FF and port register
  skew missed (not signed off).
- S4: ``s4_close.rst``. S2's folder taken on by the closing stage in two
  passes with port relays and a last pass that extracts its edits before its
  repair, at seven threads (flow of commit f13a77c). Sign-off's figures:
  setup, hold, data slew and clock slew met at every corner; port register
  skew missed at SS by 3.3 ps and static drop on VSS by 0.08 % (not signed
  off).
- S5: ``s5_close.rst``. S4's folder with the tuning pass ``5_7_tune``
  (flavour of the late port registers' clock buffers, relays' first buffers
  moved off the clock root, six controller cells for the metal-only
  revision) at seven threads. Sign-off's figures: SIGNOFF PASS (port skew
  45.7 ps at SS, VSS drop 2.95 %); the own check of the m_axis port
  register spread missed (72.7 ps at SS).
- S6: ``s6_balance.rst``. S5's folder with the last stage ``5_8_balance``
  (ten clock cells of the m_axis data registers to RVT in place). Sign-off's
  figures: SIGNOFF PASS; every own check passes (m_axis spread 46.9 ps).
- M1: ``m1_metal.rst``. The metal-only revision on S2's final database.
  Sign-off's figures: setup, hold, data slew, clock slew, port skew and
  static drop missed (not signed off); frozen, equivalence, LVS and routing
  passed.
- M2: ``m2_metal.rst``. The metal-only revision on S3's final database,
  with the flow's own extraction (no sign-off run): the slot-order paths
  and the head mask slew of pipes 0 and 3 met. Setup missed on four of S3's
  pipe 2 head registers and slew on pipe 1's mask bits, and hold is S3's
  own.
- M3: ``m3_metal.rst``. The metal-only revision on S4's final database,
  with the flow's own extraction (no sign-off run): pipe 1's mask bits
  buffered and the binding fixed, so data slew and the slot-order paths
  meet. Setup missed by 3.4 ps at one pipe 2 head register and FF hold by
  3.2 ps at one mask flop's scan input.
- M5: ``m5_metal.rst``. M3's change on S6's final database, with the
  binding keeping the mask flops off relayed leaves and S6 carrying SLVT
  cells on M3's worst path. Sign-off's figures: SIGNOFF PASS, frozen with no
  cell added, moved or resized. A run M4, the same on S5, was stopped in its
  before-and-after timing and is not in the table.
- R11: ``r11_base.rst``. The base rebuilt with the flow of release 1.1 at
  eight threads, beside S2: every committed stage report of R9 repeated
  byte for byte. The first row is the flow's own after the swap; the
  second is sign-off's (SIGNOFF PASS), run later on the same folder.
- C1: ``c1_clean_signoff.rst``. ``make signoff`` from a clean checkout of
  b4d89df (second part at 31b42ca), both chains side by side, in two parts
  of 11 h 51 min together: SIGNOFF PASS of all four configurations and every
  own check, with layouts equal to R11's, S6's and M5's and the ECO
  revision's figures equal to R9g's, so its rows are those runs'.
