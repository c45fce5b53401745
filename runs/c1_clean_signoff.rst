C1: make signoff from a clean checkout
======================================

C1 is the whole ``make signoff`` of the four layouts from a clean clone of
commit b4d89df, in an empty build folder, with an empty HOME::

    git clone <main> <checkout>; cd <checkout>
    make signoff        # two chains: base then ECO, spare base then metal-only

It ran in two parts, since the whole target takes longer than one working
session. The first part ran from 05:23 to 10:53 (UTC, 2026-12-25) and was
stopped by hand at a stage boundary of the spare chain: ``5_6_trim`` had
written its database 25 s before, and ``5_7_tune`` was in its first
extraction; the base chain was in the sign-off run of ``cfgseq``, which had
not reported. The second part is ``git pull`` to commit 31b42ca in the same
checkout and ``make signoff`` again, from 11:35 to 17:56:56. Between the two
commits only the order of the spare chain's last steps in the ``signoff``
target (the spare base's views, sign-off run and own checks beside the
metal-only stage) and run records changed; no stage reads the Makefile's
recipes into its stamp, and the second part rebuilt no stage that the first
had finished: it started the spare chain at ``5_7_tune`` and the base chain
at its sign-off run.

Verdicts
--------

Every sign-off run of C1 is ``signoff run`` as the target calls it (eight
sign-off jobs in the base chain, seven in the spare chain). The lock check is
not applicable in the checkout, which lies outside the project's folder; the
release runs in the project's folder compare the lock (README, Release).
Sign-off's output without notes is in ``c1/signoff_*.txt``.

============== ======================== ========== ========= ===============
configuration  verdict                  setup, SS  hold, FF  own checks
============== ======================== ========== ========= ===============
cfgseq         SIGNOFF PASS, 29 passed  +7.6 ps    +4.1 ps   33 of 33 passed
cfgseq_eco     SIGNOFF PASS, 30 passed  +5.9 ps    +4.1 ps   33 of 33 passed
cfgseq_spare   SIGNOFF PASS, 29 passed  +12.8 ps   +2.4 ps   33 of 33 passed
cfgseq_metal   SIGNOFF PASS, 30 passed  +11.3 ps   +2.6 ps   33 of 33 passed
============== ======================== ========== ========= ===============

Not applicable in every run: lock (above), antenna (the kit has no antenna
rules), levels (no hardened block) and faults (none listed); frozen in the
two configurations that freeze nothing.

The same as before
------------------

Compared byte for byte with the build folders of the runs that the README
names (R11 for the base, whose stage reports equal R9's; S6 for the spare
base; M5 for the metal-only revision), in the project's build:

=========================================== ====================================
output                                      result
=========================================== ====================================
base stage reports                          67 of 67 equal to R11's
base final DEF and netlist                  equal to the sums in
                                            ``r11/final.sha256``
base views (LEF, Liberty at SS, TT and FF,  equal to the committed
SDC of both modes)                          ``views/base``
spare base stage reports                    152 of 152 equal to S6's
spare base final DEF and netlist            equal to S6's
spare base views                            equal to the committed
                                            ``views/spare``
metal-only stage reports                    28 of 28 equal to M5's
metal-only final DEF and netlist            equal to M5's
metal-only views                            equal to the committed
                                            ``views/metal``
ECO views, made in the project's folder     equal to the committed
from C1's ECO layout                        ``views/eco`` (R9g's)
sign-off figures of ``cfgseq``,             equal to R10's and R11's, S6's
``cfgseq_spare`` and ``cfgseq_metal``       and M5's (the ``figures`` lines)
sign-off figures of ``cfgseq_eco``          equal to R9g's
ECO report ``eco.txt``                      holds every one of the 178 lines
                                            of R9g's excerpt
                                            (``r9g_eco/eco_excerpt.txt``)
own checks of the base                      the 33 check lines equal R10's
own checks of the spare base and of the     the 33 check lines equal S6's and
metal-only revision                         M5's (M5's names its own folder)
=========================================== ====================================

The GDS files of the base, the spare base and the metal-only revision are
not equal as files. KLayout's ``strmcmp`` finds no difference between C1's
and R11's, S6's and M5's, and a walk over the GDS records finds the
differing bytes only in the records that carry the write date (one BGNLIB
and 654 BGNSTR records in each file).

The ECO revision's release run on C1's ECO layout (``c1/release_eco.txt``,
README, Release) gave SIGNOFF PASS, 31 passed, with every figure equal to
R9g's release run (setup +5.9 ps at SS, hold +4.1 ps at FF, 300 ECO
instances). R9g's final DEF and netlist were not kept, so they were not
compared.

Time
----

``c1/chain_marks.txt`` holds the target's own time marks of both parts and
``c1/stage_times.txt`` each stage log's last write.

=================================== ========================= ============
part                                from, to                  wall time
=================================== ========================= ============
first part                          05:23:14 to 10:52:57      5 h 30 min
  shared floorplan, patched RTL     05:23:14 to 05:26:26      3 min
  base, synthesis to final and GDS  05:26:26 to 10:32:30      5 h 06 min
  spare base, to ``5_6_trim``       05:26:26 to 10:52:32      5 h 26 min
second part                         11:35:23 to 17:56:56      6 h 22 min
  base sign-off run                 11:35:36 to 12:08:20      33 min
  ``make eco`` and its views        12:08:20 to 17:23:27      5 h 15 min
  ECO sign-off, both own checks     17:23:27 to 17:56:56      34 min
  spare base, ``5_7_tune`` to GDS   11:35:26 to 12:59:11      1 h 24 min
  spare views and sign-off run      12:59:11 to 13:37:33      38 min
  metal-only stage and views        12:59:11 to 14:25:33      1 h 26 min
  metal-only sign-off, own checks   14:25:33 to 14:50:29      25 min
=================================== ========================= ============

The chains ran at eight and seven threads while both built, the ECO at its
pinned six and the metal-only stage at six; the sign-off runs took eight and
seven jobs. In the second part the release runs of the base, the spare base
and the metal-only revision (README, Release) ran beside C1 from 11:38 to
13:38 at four jobs, and the ECO revision's from 16:22 to 16:43 at eight, so
the machine held up to about 24 busy threads on 15 cores for part of that
time; thread counts fix each stage's result, not its wall time. The two
parts took 11 h 51 min together. Of the first part, the 20 minutes of the
base sign-off run that the stop cut short were spent again; ``make signoff``
in one go would take about that much less. ``make eco`` alone took 5 h 15
min, most of it in its four routed passes (60, 45, 39 and 42 minutes) and
its twelve timing sessions of the changed paths before and after (about five
minutes each, one after another, from 16:09 to about 17:11).

What is open
------------

- ``make signoff`` does not fit one working session of eight hours. The
  base chain sets its length: the base layout (5 h 06 min beside the spare
  chain), its sign-off run (33 min), ``make eco`` (5 h 15 min) and the ECO
  revision's sign-off run and both own checks (34 min), about 11 h 30 min;
  the spare chain ends hours before it. Not tried: running the ECO's twelve
  timing sessions side by side, which are independent of each other and
  took about an hour one after another, and starting ``make eco`` beside the
  base's sign-off run rather than after it. The ECO's routed passes run at
  its pinned six threads and were not changed, since their results depend on
  the count.
- The spare chain's second part and the release runs shared the machine
  with the base chain; the wall times above are this machine's under that
  load, not a measure of either chain alone.
