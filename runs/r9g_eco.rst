The barrier-rule ECO on R9's layout, third run: signed off (setup +5.9 ps at SS)
===============================================================================

Run R9g: ``make eco BUILD=build/r9 ECO=build/ecoB2 ECO_WORK=build/ecoB2_work``
at six threads (``ECO_THREADS``) on R9's signed-off routed database, the
same start as R9e (``r9_eco.rst``) and R9f (``r9f_eco.rst``). Figures are the
stage's own (``build/ecoB2/reports``, one nominal extraction timed one mode
and one corner a session) unless named as sign-off's.

R9g's patch pass and its two repair passes (``5_1_eco`` to ``5_3_eco``) are
R9f's: their folder was copied from R9f's, and make found every input of
those stages unchanged by content (the stamps hold each input's digest, and
their paths were renamed to the new folder). The load isolation, the flavour
swaps, the final stage and every report after them ran in R9g.

What was found first
--------------------

On R9f's final layout (setup -46.2 ps, ``r9f_eco.rst``):

- Both failing paths start at ``barrier_slot[4]``, an SDFHx1 in LVT. The
  flavour swap had not touched it: ``DONT_USE_CELLS`` holds ``SDF*`` for every
  repair of the flow (synthesis maps to DFFHQN and the floorplan swaps each
  to SDFH), so repair_timing could not take a scan flop to another flavour.
  With the scan flops' SDFHx1 allowed in the swap (``ECO_SWAP_DONT_USE``),
  the swap on R9f's isolation took ``barrier_slot[4]``, ``barrier_slot[0]``
  and eleven more controller flops to SLVT, and setup went to -17.2 ps
  (sign-off's ``--only frozen,slack`` on that layout: -17.2 ps, frozen passes
  with the flops in their new flavour). Hold at FF stayed at +4.1 ps.
- repair_timing's swap changes the cells that drive a failing path, never
  the register that ends it. ``ahead[7]`` and ``oldest[0]`` in SLVT took
  7.6 ps off their library setup time on that layout (-17.2 to -9.6 ps),
  without changing hold at FF in either mode (38.5 ps and more at their D
  and SI pins).
- The load isolation's view was wrong by 89 ps on R9f (+12.0 ps in its view,
  -77.1 ps routed). Two causes, both measured on R9f's repair pass 2 layout:
  a trial that is undone leaves its driver's net with less than its
  extracted wire (after one undone trial on ``_1371_/Y`` the net's arrival
  was 13 ps earlier and its slew 27 ps lower than before it, until the
  extraction was read again), so every later comparison counted on the nets
  that it had tried; and the buffer's new net was timed by its pins alone,
  while R9f's ten isolation nets were routed at 0.9 to 4.4 times (2.26 in
  all) the kit's wire capacitance over their pins' half-perimeter.

The tries
---------

===== ============ ===================================================== ===================================================
try   flow         change                                                result
===== ============ ===================================================== ===================================================
9     (not kept)   R9f's layout, the last flavour swap with the scan     -17.2 ps (sign-off's slack check on that layout),
                   flops' SDFHx1 allowed                                 57 cells swapped; with the two capturing
                                                                         registers in SLVT as well (a what-if in the timer):
                                                                         -9.6 ps
10    (not kept)   the swap also before the isolation, then R9f's        swap before isolation: -104.8 to -59.3 ps; the
                   isolation                                             isolation kept 3 buffers and stopped at +12.0 ps in
                                                                         its view; routed -44.7 ps, -44.9 after the last
                                                                         swap
11    (not kept)   as 10, with the isolation of 12 (the extraction read  routed -24.4 ps after the isolation, -2.5 ps after
                   again after each trial, the new net's wire            the last swap
                   estimated)
12    this commit  the isolation of 11 on the repair pass's layout with  the isolation kept 5 buffers (on ``_1199_/Y``,
                   no swap before it; the last swap with the scan        ``_1245_/Y``, ``_1347_/Y``, ``_1153_/Y``,
                   flops' SDFHx1 allowed; then the capturing registers   ``_1353_/Y``), -96.9 ps in its view; routed -61.8 ps
                   (flow/eco_endpoint_swap.tcl)                          (R9f: -77.1); the last swap, 30 cells, +5.9 ps; the
                                                                         capturing registers' step found no endpoint under
                                                                         its 5 ps margin and swapped none
===== ============ ===================================================== ===================================================

A further form of the isolation was timed in its own view only and not
routed: with the kept edit's driver net also given the estimate, it chose
``_1199_``, ``_1353_``, ``_1286_``, ``_1269_`` and ``_1792_`` and ended at
-27.0 ps in its view from -59.3 ps (try 10's start).

Try 12 is the committed flow. Every pass routed without router violations.

What the isolation's view still gets wrong
------------------------------------------

After a kept edit, the next comparison starts from the worst slack as it
stands right after the edit, while each trial after it is followed by a new
reading of the extraction, which gives the kept driver's net back its whole
former wire. The figures that the stage prints for a kept edit therefore do
not follow one another (in R9g: -82.8 ps after the first buffer, -104.7 ps
after the second). Its view after five buffers was -96.9 ps; routed, the
layout gave -61.8 ps. The stage still keeps only edits that pay in the view
of the moment, and the routed result, not its view, is what sign-off judges.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/cfgseq_eco.toml -D base=build/r9 -D flow=build/ecoB2
-j 6 --record`` on try 12's final layout, at commit 51e8a6b with the views
of that layout under ``views/eco`` (``r9g_eco/signoff.txt``)::

    SIGNOFF PASS cfgseq_eco: 30 passed; not applicable: antenna, levels, faults, record

The ``record`` item wrote the revision's 15 figures to ``runs/signoff.csv``
(it compares them on every later run). A run before it, the same command
without ``--record``, had failed only on the two rows of ``signoff/pending``
that no longer failed (slack, record); both rows are gone.

- slack: setup +5.9 ps at SS in func (the injection controller), hold
  +4.1 ps at FF; every mode and corner passes.
- goal ``eco_instances``: 300 of 300 (268 added, 32 moved).
- frozen: the 16 mask flops and the 79 moved or removed cells listed, as for
  R9f (the isolation adds cells and moves none; a flavour swap keeps the
  outline and the place), nothing else changed.
- electrical, equivalence with the patched RTL, LVS, DRC, IR, rebuilt
  (``views/eco``): pass.

The ECO's own before and after timing is in ``r9g_eco/eco_excerpt.txt``
(``build/ecoB2/reports/eco.txt``): func at SS 7.6 ps before, 5.9 ps after;
every other mode and corner passes, hold at FF 4.1 ps before and after; the
injection loop from the gap registers has 146.5 ps before and 75.2 ps after.
Figures: cells_added 268, cells_moved 32, cells_removed 47, cells_resized
170, cells_swapped 30 (flavour only), 1,311 nets rerouted (final DEFs
compared).

Layout
------

``r9g_eco/6_final.png`` is the routed GDS of R9g (``flow/gds_image.py`` with
``IMAGE_GDS=build/ecoB2/6_final.gds``, the command of ``make image``): R9's
layout with the ECO's cells in the controller's region in the centre
channel, whose wiring stands out as the dark block below the middle.

Release run
-----------

``signoff run signoff/cfgseq_eco.toml -D base=build/r9 -D flow=build/ecoB2
--release -j 6`` at commit 94b8ed7 (``r9g_eco/release.txt``)::

    SIGNOFF PASS cfgseq_eco: 31 passed; not applicable: antenna, levels, faults

The base revision's release run at the same commit, on R9's layout
(``r9/release.txt``): SIGNOFF PASS, 30 passed.

Clean rebuild
-------------

``make eco BUILD=build/r9 ECO=build/eco_clean ECO_WORK=build/eco_clean_work``
at commit 18b174b, at six threads, in empty folders: the patch pass and both
repair passes gave the same timing reports as R9f's (R9g's first three
passes), the isolation chose the same five buffers, and the final DEF, the
final netlist, the swap list and the final timing report equal R9g's byte
for byte. Its reports after the final stage (the twelve timing sessions and
``eco.txt``) had not run when this record was written.

What is left
------------

- Setup has 5.9 ps at SS: the ECO revision is closed with less margin than
  the base (7.6 ps), with the whole budget spent.
- The isolation stage's view (above) is not consistent from one kept edit to
  the next; it was not mended further, since the routed layout met setup.
- ``signoff/cfgseq_eco.toml`` names ``build/eco`` as the ECO's folder, where
  ``make eco`` writes by default; this run's folder was ``build/ecoB2``,
  named with ``-D flow=``.
