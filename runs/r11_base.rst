R11: the base rebuilt with the flow of release 1.1
==================================================

R11 is ``make build/flow/6_final.odb`` at the pinned eight threads in an empty
build folder on a new machine, with the flow of commit 1205679 and later (the
spare stage, the scan stitching that leaves ``spare_*`` cells out, the trial
swap stage of the spare base, and the Makefile's ``SPARES`` switch). It ran
beside S2 and shows that the base revision still builds as before.

Every stage before the spare base's own is shared, and the base rules and
scripts give the base the same commands. The reports that R9 committed were
compared byte for byte with R11's:

========================================== ==========================
report (``build/flow/reports``)            against R9 (``runs/r9``)
========================================== ==========================
``5_3_round0.figures.txt``                 equal
``5_3_round1.figures.txt``                 equal
``5_3_round2.figures.txt``                 equal
``5_3_round0`` to ``2.sram_clock.txt``     equal
``5_3_rounds.txt``                         equal
``5_4_vt_swaps.txt``, ``5_4_vt_swap.txt``  equal (11 cells, setup +7.6 ps)
========================================== ==========================

The flow's own figures repeat R9's at every stage that R9's record gives
(round 0 at -11.9 ps, round 1 at -83.5 ps, +7.6 ps after the swap). The
final DEF and netlist were not compared with R9's, whose files are not kept;
their sha256 sums are in ``r11/final.sha256`` for the next build to compare.
Sign-off of R11 ran later, on the same build folder: ``signoff run
signoff/cfgseq.toml -D flow=build/flow -j 4`` (``r11/signoff.txt``, 41
minutes beside the spare base's closing stage) gave SIGNOFF PASS with 30
checks passed, setup +7.6 ps and hold +4.1 ps, 72.1 mW; its record check (16 items, against ``runs/signoff.csv``) passed. The
ECO revision on R11 (``make eco``) was not run.

Detailed routing took longer than in R10 (about three hours against 67
minutes), since S2 and the trials shared the machine; its passes are the
same at a fixed thread count.
