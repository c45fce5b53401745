C1: make signoff from a clean checkout (first part)
===================================================

C1 is the whole ``make signoff`` of the four layouts from a clean clone of
commit b4d89df, in an empty build folder, with an empty HOME::

    git clone <main> <checkout>; cd <checkout>
    make signoff        # two chains: base then ECO, spare base then metal-only

It is not finished. It ran from 05:23 to 10:53 (UTC) and was stopped by hand
before the working session ended, at a stage boundary of the spare chain:
``5_6_trim`` had written its database 25 s before, and ``5_7_tune`` was in
its first extraction. The base chain had built its layout and hand-off views
and was in the sign-off run of ``cfgseq``, which had not reported. Every
stage is content-stamped and writes its database at its end, so the next
call of ``make signoff`` in the same folder starts the spare chain at
``5_7_tune`` and the base chain at its sign-off run. No sign-off verdict of
C1 exists yet, and nothing below is a sign-off figure. Commit 24b72c2, made
while C1 ran, changes only the order of the spare chain's last steps in the
``signoff`` target (the spare base's views, sign-off run and own checks
beside the metal-only stage); no stage reads the Makefile's recipes into its
stamp, so C1's second part may run at that commit without rebuilding a
stage.

Time
----

``c1/chain_marks.txt`` holds the target's own time marks and
``c1/stage_times.txt`` each stage log's last write.

================================= ========================== =============
part                              from, to                   wall time
================================= ========================== =============
shared floorplan, patched netlist 05:23:14 to 05:26:26       3 min
base, synthesis to final and GDS  05:26:26 to 10:32:30       5 h 06 min
  of which detailed routing       05:48 to 08:01             2 h 13 min
  repair rounds, swap, final      08:01 to 10:32             2 h 31 min
spare base, to ``5_6_trim``       05:26:26 to 10:52:32       5 h 26 min
  of which to ``5_4_vt_swap``     to 08:06                   2 h 40 min
  ``5_5_close``                   08:06 to 09:21             1 h 15 min
  ``5_6_trim``                    09:21 to 10:52             1 h 31 min
================================= ========================== =============

The two chains ran side by side at eight and seven threads (15 cores). The
spare chain still has ``5_7_tune`` (76 minutes in S5), ``5_8_balance`` and
the final stage, then its views and sign-off run beside the metal-only
stage (78 minutes in M5), then that revision's sign-off run and own checks;
the base chain has its sign-off run, ``make eco``, the ECO revision's
sign-off run and both layouts' own checks. From these parts the whole
``make signoff`` takes about ten hours of wall time on this machine, more
than one working session, so it runs in two parts.

The same as before
------------------

Compared byte for byte with the build folders of R11 (the base, whose
reports equal R9's) and S6 (the spare base), in the project's build:

============================================= =================================
output                                        result
============================================= =================================
base stage reports (``build/flow/reports``)   67 of 67 equal to R11's
base final DEF and netlist                    equal to the sums in ``r11/final.sha256``
base GDS                                      not equal as a file; not compared by shape
base views: LEF, Liberty at SS, TT and FF,    equal to the committed ``views/base``
SDC of both modes
spare base stage reports, to ``5_6_trim``     109 of 109 equal to S6's
============================================= =================================

The GDS files differ as files; whether only their header dates differ was
not checked. The spare base's final files and the ECO and metal-only
revisions were not reached.
