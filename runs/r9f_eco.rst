The barrier-rule ECO on R9's layout, second run: not signed off (setup -46.2 ps at SS)
======================================================================================

Run R9f: ``make eco BUILD=build/r9 ECO=build/ecoP ECO_WORK=build/ecoP_work``
at six threads (``ECO_THREADS``) on R9's signed-off routed database, the
same start as R9e (``r9_eco.rst``, tries 1 to 5). Figures are the stage's own
(``build/ecoP/reports``, one nominal extraction timed one mode and one corner
a session) unless named as sign-off's.

What was found first
--------------------

On R9e's layout (try 3):

- The mask flops took the scan enable of their nearest controller flop, on
  three scan-enable nets of 48 to 53 loads, which the patch pass rerouted
  whole: ``net3043`` went from 68.8 um to 141.6 um of wire and ``net3044``
  from 81.2 um to 122.0 um, and the slew at ``load_slew3057/A`` rose from
  139 ps to 391 ps, which spread down the scan-enable tree (sign-off's 109
  pins at 0.40 ns).
- On the failing path, nets that the repair pass had edited (a clone, pin
  swaps) were rerouted at two to four times their length (``_0606_``: 17.9
  um before, 72.4 um after, up to M7) through the controller's region, and
  the ECO's repair could not buffer at all: repair_timing's buffer moves
  failed with RSZ-0075 (no parasitic estimator beside the extraction).

The tries
---------

===== ============ ===================================================== ===================================================
try   flow         change                                                result
===== ============ ===================================================== ===================================================
6     (not kept)   nets that a pass edits estimated from placement at    patch pass: repair_design inserted 77 buffers in
                   twice the kit's wire RC (the patch pass's 673         31 nets, repair_timing 89 more; 391 added and 52
                   rerouted controller nets had 1.71 times their         moved, over the budget of 300; -43.4 ps in its own
                   estimate's wire capacitance), the extraction for      view. Stopped. A repair pass from try 3's patch
                   the others                                            pass with it inserted 79 buffers; stopped.
7     713ebf6,     as 8, with the patch mapped by ABC for delay          patch pass -32.7 ps before repair in its own view
      ``ECO_ABC_   (``map`` for ``map -a``)                              (-99.8 for area), but 266 cells; extraction
      SCRIPT``                                                           -505.3 ps; after two repair passes 343 cells added
                                                                         or moved and -295.8 ps. Stopped.
8     2d35a65      one new buffer for the mask flops' scan enables;      patch pass: 230 added; extraction -280.6 ps.
                   repair_design with the base rounds' slew and load     Repair pass 1: -269.0 to +11.7 ps in its own view,
                   margin; two repair passes, each on the extraction     -159.2 ps routed. Pass 2: +11.3 in its own view,
                   of the one before; load isolation on the worst        -104.8 ps routed (263 added, 32 moved). Isolation:
                   path within what is left of the budget                5 buffers, +12.0 ps in its own view, -77.1 ps
                                                                         routed. Flavour swap: -46.2 ps.
===== ============ ===================================================== ===================================================

Try 8 is the committed flow (commit 2d35a65; ``ECO_REPAIR_PASSES = 2``,
``flow/eco_isolate.tcl``). Every pass routed without router violations.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/cfgseq_eco.toml -D base=build/r9 -D flow=build/ecoP
-j 6`` on try 8's final layout (``r9f_eco/signoff.txt``), with the
``[frozen]`` except list of that layout::

    SIGNOFF OPEN cfgseq_eco (not signed off): 28 passed; open: slack, record; not applicable: antenna, rebuilt, levels, faults

OPEN means that the only items that fail are listed in ``signoff/pending``.
The ``rebuilt`` item was not applicable there since ``views/eco`` was not
yet listed; the release run below lists it.

- slack: setup -46.2 ps at SS in func, 2 of 31,462 endpoints
  (``barrier_slot[4]`` to ``ahead[7]``, -46.2 ps, and to ``oldest[0]``,
  -30.2 ps), -76.5 ps in all. Hold passes. Listed in ``signoff/pending``.
- record: no row for the ECO revision in ``runs/signoff.csv``; a failing run
  is not recorded.
- Passed, among others: electrical (no pin over its slew or load limit; the
  scan-enable fix), frozen (the 16 mask flops and 79 moved or removed cells
  listed, nothing else changed), equivalence with the patched RTL, LVS, DRC,
  routing, clocks, IR, and the goal ``eco_instances``: 300 of 300.

The ECO's own before and after timing is in ``r9f_eco/eco_excerpt.txt``
(``build/ecoP/reports/eco.txt``): func at SS 7.6 ps before, -46.2 ps after;
every other mode, corner and check passes, hold at FF 4.1 ps before and
after; the injection loop from the gap registers has 146.5 ps before and
112.8 ps after. Figures: cells_added 268, cells_moved 32, cells_removed 47,
cells_resized 170, 1,311 nets rerouted (final DEFs compared).

Why setup is still missed
-------------------------

The worst path runs from ``barrier_slot[4]`` (an SDFHx1, the only scan flop,
151.7 ps with eight loads) through ``_1199_`` (an OAI21x1, the largest of
its kind, 100.2 ps with six loads and 225.8 ps of slew) and the patched pass
rule to ``ahead[7]``. The isolation stage took the loads of the drivers on
the paths that were worst when it ran, and its budget (five cells) was spent
before those two drivers. Each edit is rerouted through the controller's
region at 0.85 density and costs more than the stage's view counted: the
isolation's +12.0 ps came out at -77.1 ps once routed.

What is open
------------

- The ECO revision is not signed off (slack and record in
  ``signoff/pending``); ``views/eco`` holds its views, built from this
  layout, marked as such.
- Not tried: restructuring the patch's logic on the barrier-slot cone by
  hand, and spreading the controller with a new base placement, which would
  change the signed-off base revision.

Run R9g (``r9g_eco.rst``) took up from here: with the scan flops in the
flavour swap and the isolation's view mended, the ECO met setup and passed
sign-off.
