The barrier-rule ECO on R9's layout: SIGNOFF FAIL (setup -133.8 ps at SS)
==========================================================================

``make eco BUILD=build/r9`` (six threads, ``ECO_THREADS``) on R9's signed-off
routed database after the flavour swap (``5_4_vt_swap.odb``) and round 2's
extraction. R10 showed that a clean checkout builds that layout byte for
byte, and the patch pass run on R10's build gave the same figures and router
markers as on R9's, so these results stand for the clean build too. The
figures are the stage's own (``build/eco/reports``, one nominal extraction
timed one mode and one corner a session) unless they are named as sign-off's.

The gate-level change
---------------------

The patched controller and the frozen one, each synthesized alone, differ in
62 of 158 registers, 16 new registers (the slot masks) and 4 outputs; the
patch adds 370 cells and removes 208 in the controller's netlist
(``r9_eco/eco_controller.txt``). On the layout the patch pass adds 229 cells
and removes 47 (a mapping of the difference onto the database's own netlist,
proved against the patched RTL's netlist before it is applied).

The runs
--------

Each row is one run of the stage; the flow is the commit named.

===== ======== ============================================ ================================================
try   commit   change                                       result
===== ======== ============================================ ================================================
1     (before  router calls in sessions of their own;       patch pass routed clean in one call; extraction
      b1c6492) every changed cell's nets rerouted           -302.1 ps; repair pass +10.0 ps in its own view,
                                                            -175.8 ps after routing 326 nets (19 endpoints);
                                                            stopped
2     b1c6492  flavour swaps keep their wires; a flavour    the patch pass's second router call stopped in
               swap on the ECO's extraction                 global routing (GRT-0116) around the one marker
                                                            that the first call left
3     31b188b  the router calls' global routing may end     patch pass routed clean in two calls; extraction
               with overflow                                -500.1 ps; repair pass +5.2 ps in its own view
                                                            (RSZ-0062), -140.4 ps after routing 367 nets;
                                                            swap of 83 cells: -133.8 ps on 3 endpoints
4     ae6daf3  repair pass on global-routing estimates,     repair_design stopped with RSZ-0074 (a global
               40 ps of measured drift as setup             route that reaches one of a net's two loads)
               uncertainty at the controller's registers
5     e60cf4b  estimates from the first setup repair on,    the estimate read +150.5 ps where the extraction
               no buffering                                 reads -500.1 ps; nothing to repair on; stopped
===== ======== ============================================ ================================================

Commit 1863daa took the global-routing form out again, so the committed flow
is try 3's, and the figures below are try 3's layout. Before try 4, try 3's
routed result was timed three ways: -140.4 ps on its extraction, -102.5 ps
on parasitics estimated from global routing, +19.2 ps on placement
estimates.

Why setup is missed
-------------------

The failing paths run from ``barrier_slot[4]`` through 20 cells to
``ahead[7]``, ``oldest[0]`` and ``token_sent[5]`` of the controller, every
cell of them already in SLVT. The patched pass rule puts the mask logic
into that cone, and the controller sits at 0.85 cell density in its region
at the south end of the centre channel, where every rerouted net goes round
the others (R9's repair round 1 lost 83.5 ps there for the same reason). A
repair on the extraction times the nets that it edits (sized-up and moved
cells, clones, pin swaps, new buffers) without their wires, so each pass
gains less after routing than it counted: try 1 lost 186 ps and try 3
146 ps that way. The injection loop from the gap registers keeps +10.3 ps;
the misses are inside the controller.

The ECO's own timing, before and after
--------------------------------------

From ``build/eco/reports/eco.txt`` (``r9_eco/eco_excerpt.txt``)::

    mode   corner  check  WNS before  WNS after  TNS before  TNS after  failing before  failing after
    func   SS      setup  7.6         -133.8     0.0         -276.4     0               3
    func   SS      hold   19.8        17.2       0.0         0.0        0               0
    func   TT      setup  217.1       180.6      0.0         0.0        0               0
    func   TT      hold   10.9        10.9       0.0         0.0        0               0
    func   FF      setup  309.9       309.9      0.0         0.0        0               0
    func   FF      hold   4.1         4.1        0.0         0.0        0               0
    shift  SS      setup  851.8       851.8      0.0         0.0        0               0
    shift  SS      hold   20.7        17.9       0.0         0.0        0               0
    shift  TT      setup  900.3       900.3      0.0         0.0        0               0
    shift  TT      hold   13.3        11.4       0.0         0.0        0               0
    shift  FF      setup  925.9       925.9      0.0         0.0        0               0
    shift  FF      hold   4.2         4.5        0.0         0.0        0               0

    Injection loop at SS (from the gap registers): before +146.5 ps, after +10.3 ps

The stage reads one nominal extraction at every corner, so its hold figures
at SS and its shift figures differ from sign-off's (maximum and minimum RC,
sign-off's own port budgets in shift). The excerpt lists the drivers that
the ECO resized, swapped or gave other loads, with each load's setup and
hold slack before and after, where one is under 20 ps after the ECO: the
setup losses are in the controller's cone; of the loads outside the
controller, the lowest after the ECO is 15.6 ps of setup (15.8 ps before)
and 18.9 ps of hold.

The first form of that report took the worst slack of a mode with no
failing endpoint from the first path group that the timer returned, not
from all of them (func at SS read +416.0 ps before the ECO); it now takes
the worst over every group, and the table above is from that form.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/cfgseq_eco.toml -D base=build/r9 -j 6`` on try 3's
final layout (``r9_eco/signoff.txt``)::

    SIGNOFF FAIL cfgseq_eco (not signed off): 26 passed; failed: frozen, slack, electrical, record

- slack: setup -133.8 ps at SS in func, 3 of 31,462 endpoints, -276.4 ps in
  all. Hold +4.1 ps at FF, as in the base.
- electrical: data slew up to 0.40 ns against 0.32 ns on 109 pins at SS, the
  worst on the SE pins of the controller's flops. The patch hangs the mask
  flops' scan enables on ``net3043``, whose ``BUFx16f`` already drove 51 SE
  pins in the base; with 55 loads and its rerouted wire it misses. The
  stage's repair saw that net without its new wire.
- frozen: the clock tree gains the 16 mask flops, and 76 placed cells moved
  (29) or went (47). The ``[frozen]`` except list is left empty until an ECO
  layout passes, since it names that layout's cells.
- record: ``runs/signoff.csv`` has no row for the ECO revision.

Passed: equivalence of the ECO netlist with the patched RTL's synthesis,
the bench and gate simulation, LVS, DRC, routing, the clock tree (clock slew
58.9 ps at TT), IR drop (2.03%), and the goal ``eco_instances``:
sign-off counted cells_added 249, cells_moved 29 (278 of 300),
cells_removed 47, cells_resized 201 and nets_rerouted 1,449. The stage's own
count of rerouted nets, by comparing the final DEFs, is 1,263 (with 303
reconnected and 192 removed).

The release bars
----------------

``signoff run --release`` of both configurations on R9's layout, from the
project's folder (``r9/release.txt``, ``r9_eco/release.txt``)::

    SIGNOFF PASS cfgseq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL cfgseq_eco (not signed off): 26 passed; failed: frozen, slack, electrical, record

The release bars take no pending item, so the ECO revision's four stand as
failures there.

What is open
------------

- The ECO revision is not signed off; ``signoff/pending`` lists its slack,
  electrical, frozen and record items. Release 1.0 is not made.
- The ECO's hand-off views (``make views REV=eco``) were not built or
  committed, since the layout fails.
- What would move it: spreading the controller along the centre channel (a
  new base placement and closure), so that its nets route without detours; a
  repair that times the nets it edits with wires (the two global-routing
  forms above failed in the tool); repeating the repair pass on each new
  extraction, which costs about 35 minutes a pass and eats into the 300-cell
  budget (278 used); restructuring the patch's logic on the pass rule's
  cone; and hanging the mask flops' scan enables on a scan-enable net with
  room, or buffering ``net3043``.
