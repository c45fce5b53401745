Barrier-rule change as a metal-only patch
=========================================

The barrier-rule revision of the injection controller (the patch to
``cfgseq_inject_ctrl``) is applied to the existing controller netlist with
spare cells and reconnections only. Every new gate is a spare cell of the pool
placed near the controller, but for eight buffers from the floor spares, and
every other change moves an input pin of an existing cell. No cell is added, removed or resized. The change is written by
hand in ``change.py``, which emits ``change.txt``, and a SAT proof checks the
patched netlist against the patched RTL.

This note describes the second form of the change. The first form and its
trial are summarised at the end.

What the RTL change does
------------------------

Each slot gets a mask of the pipes its barrier waits for, loaded from the head
flits of the claiming pipes when the slot is allocated. A pipe whose own mask
bit is clear passes its barrier: it takes the barrier as before, but sends no
token, drives ``sel`` to NONE instead of BARRIER and sets its done bit at once.
We write ``P[s][p]`` for a pass of pipe ``p`` at slot ``s`` and ``m[p]`` for the
pipe's own bit ``head_mask[4p+p]``:

* ``P[s][p] = token_set[s][p] & ~m[p]``, with ``token_set`` the base term
  (``take_barrier[p]`` at ``barrier_slot[p] == s``)
* the new ``token_set[s][p] = token_set[s][p] & m[p]``
* ``done_set[s][p] = commit_set[s][p] | P[s][p]``, and ``done_after``,
  ``freed``, ``busy``, ``done``, ``freed_q`` and the slot order follow from it
* ``mask[s][q] <= alloc[s] ? OR over p of (claim[s][p] & head_mask[4p+q]) : mask[s][q]``,
  reset to 0
* ``fully_acked_next[s] = busy[s] & AND over q of (acked | ack_set | ~mask[s][q])``
* ``sel[3p+1] = take_commit[p] | (take_barrier[p] & m[p])``

The head mask bits are top-level ``head_data`` nets. With the port connection
written MSB first, ``head_mask[4p+q]`` is ``head_data[128*(3-p)+122+q]``, so
pipe 0 has bits 506 to 509 and pipe 3 has bits 122 to 125.

Late signals
------------

The controller's one-cycle loop runs from the registers through ``commit_ok``,
the choice (``take_*``, late because of ``gap_q``), claim and ``alloc``,
``done_after`` and ``freed`` to the next state of ``busy``, ``done``,
``freed_q`` and the slot order. The base ``token_set[s][p]`` and
``~commit_set[s][p]`` nets sit one gate after the choice, and ``alloc[s]`` two
gates after it. In the layout the reset also arrives late, because the
controller sits at the end of a long reset tree. Register outputs, the head
data and the new mask registers are early.

Pass as part of done_set
------------------------

The base netlist already selects with the late choice in its last gates:
every ``done_after`` term reads ``~commit_set`` and ``alloc``, and ``freed``,
``busy``, ``done``, ``freed_q`` and the ``kept`` terms of the slot search are
built from those terms. We therefore add the pass where the RTL adds it, to
``done_set``, and let the base logic do the rest. Each pin that reads
``~commit_set[s][p]`` in the ``done_after`` cone or in the ``done |
commit_set`` terms of the search moves to

``unset[s][p] = ~commit_set[s][p] & ~(token_set[s][p] & ~m[p])``

The pins that feed ``commit_sent`` and ``candidate`` keep the plain commit
term. ``unset`` is built in one of two ways:

* Slots 0 and 1: ``NAND2(token_set, ~m)`` followed by ``AND2x2`` with
  ``~commit_set``, two spare levels after ``token_set``.
* Slots 2 and 3: ``AOI21(token_set, ~m, commit_set)``, one spare level after
  ``token_set``. For pipe 3 the ``commit_set`` input is the base AND2 that
  already holds it. For pipes 0 and 1 it is a spare AND2x2 of the two inputs
  of the base ``~commit_set`` NAND2, the slot term and ``take_commit``. The
  routed layout of M1 showed this commit path to be the late one there: the
  weak NAND2 and an inverter after it put ``oldest[0]`` 44.5 ps over the
  limit. For pipe 2 it stays an inverter of ``~commit_set``, whose paths keep
  more than 120 ps. The AOI21x1 share of the pool covers only these eight.

The ``kept`` term of slot 2 pipe 3 is built in the base from ``take_commit``
and the candidate bit instead of ``~commit_set``. It is rebuilt as a NAND2 of
the done flop's QN and ``unset[2][3]``. Slot 1 reads the terms of pipes 1 and
2 through an AND2 and an inverter, and its ``kept`` gate takes a NAND2 of the
done flop's QN and ``unset`` in their place, one level shorter.

No register takes a new select gate for the pass, except the two slot order
registers described below. The only new delay on the ``done``, ``busy`` and
``freed_q`` paths is the one or two spare gates between ``token_set`` and the
``done_after`` gates, and ``~commit_set`` now drives one gate in place of two
or three pins.

The pass terms carry no reset. Every register they reach through the base
logic takes its reset in its last base gate, so a pass during reset has no
effect there.

Slot order
----------

``kept[s]`` follows the pass through the moved ``done | commit_set`` terms, so
the base search of the first kept slot is unchanged. The base omits the
``alloc & freed`` term of ``oldest_next``, because without a pass a slot cannot
be allocated and freed in one cycle. With a pass it can, and when no slot is
kept it moves ``oldest`` to ``next_alloc + 1``. An allocated slot has no done
bit left, so it is freed exactly when every pipe commits or passes there:

* ``new_freed[s] = alloc[s] & ~rst & AND over q of ~unset[s][q]`` (two NOR2
  and an AND4 per slot, with ``alloc`` taken from the base NAND2x2 nets)
* ``step = OR over s of new_freed[s] & ~OR over s of kept[s]``
* ``oldest[0]`` and ``ahead[7]`` (the register that holds ``oldest[1]``) take
  ``step ? next_alloc + 1 : base D`` in an AO22 at their D pins, with ``step``
  and its inverse made in parallel (AND2x2 and NAND2)

The ``new_freed`` path is four spare levels after ``alloc`` and six or seven
after ``token_set``. It is not among the six worst paths of the trial.

Mask, acknowledge, token and sel logic
--------------------------------------

These consumers are not timing-critical, so none of them loads a late base net
directly. Each ``token_set[s][p]`` net drives one copy, a BUFx2 for slots 0 and
1 and an OR2x2 with one input tied low for slots 2 and 3 (the BUFx2 share of
the pool covers eight). Each ``token_set`` net therefore gains exactly two
loads, the pass gate and the copy, and loses the token pins that move.

* ``mask[s][q]``: two AOI22 of the copies and the head masks and a NAND2 build
  the OR over the claiming pipes, a NOR2 keeps the old value when the slot is
  neither allocated nor in reset, and an AO21 with ``~busy & ~rst`` joins the
  two in front of the spare scan flop. A pipe that meets slot ``s`` claims it
  exactly when the slot is free, so ``token_set`` with ``~busy`` is the claim.
  Slots 0 and 1 use the base ``rst | alloc`` (OR2x2). Slots 2 and 3 have only
  weak forms of it behind the reset tree, so they get a NOR2 of the reset and
  the ``alloc`` net and an inverter.
* ``fully_acked``: each of the sixteen ``acked | ack_set`` inputs of the four
  AND trees moves to ``OR2(acked | ack_set, QN of mask[s][q])``.
* ``token_sent`` and ``candidate``: each pin that read the base ``token_set``
  term (plain, with ``~rst``, or inverted) moves to that term ANDed with the
  pipe's own bit. Plain terms are taken from the copy. For slot 0 pipe 0 the
  term is an OR3 of ``~take_barrier[0]``, ``rst`` and the inverted slot
  decode, whose first input moves to ``NAND2(take_barrier[0], m[0])``.
* ``sel[3p+1]``: an AO22 of ``take_barrier & m`` and ``take_commit &
  commit_ok`` (``take_commit`` implies ``commit_ok``) drives the output in
  place of the old gate, which has no other load inside the controller.

The head mask bits of pipes 0 and 3 are driven by INVx1 cells beside head
registers 60 to 110 um from the pool, and each kind bit feeds ten spare gates.
In M1 their slew at the pool reached 0.504 ns. Each of these eight bits now
passes a floor BUFx2 near its register, and the spare gates read the buffer.
The bits of pipes 1 and 2 stay unbuffered.

The reset for these gates is taken from the controller's own ``~rst``
inverter (``_1661_``) and one spare inverter, not from the ``rst`` port. The
port net is the root of the reset tree, and loads on it slowed a reset path
in another block of the chip in the trials.

Reused base nets
----------------

The nets that the first form also read were found by their simulation
signature: random words on the registers and ports, with the choice inputs
biased so that barriers and commits are frequent, against the same RTL signal
evaluated on the same words. The nets new in this form (``alloc``, ``~rst``,
``commit_set`` of pipe 3 and the pins of the ``done_after`` and ``kept``
terms) were read from the netlist structure. Neither method proves a net. The
equivalence proof of every register and output after the change confirms
each use.

===========================  ===================================================
Signal                       Base nets
===========================  ===================================================
``token_set[s][p]``          16 NOR2 and NOR3 outputs (``_1373_`` ... ``_1719_``)
``~commit_set[s][p]``        16 NAND2 and INV outputs (``_1378_`` ... ``_1731_``)
``commit_set[s][3]``         ``_1317_`` (slot 2), ``_1730_`` (slot 3)
``acked | ack_set``          16 AO21 and INV outputs (``_1848_`` ... ``_2067_``)
``busy[s]``                  ``_1169_``, ``_1249_``, ``_1175_``, ``_1174_``
``alloc[s]``                 ``_1377_``, ``_1353_``, ``_1304_``, ``_1792_``
``rst | alloc[s]``           ``_1810_``, ``_1819_``
``~rst``                     ``_1661_``
``take_barrier[p]``          ``_1685_``, ``_1694_``, ``_1705_``, ``_1715_``
``take_commit[p]``           ``_1312_``, ``_1305_``, ``_1308_``, ``_1316_``
``commit_ok[p]``             ``_1339_``, ``_1226_``, ``_1329_``, ``_1297_``
``kept[s]``                  ``_1748_``, ``_1757_``, ``_1740_``, ``_1733_``
===========================  ===================================================

No buffer output is read. Where a signal exists only behind a synthesis
buffer, the net that drives the buffer is used. The base D nets of
``oldest[0]`` and ``ahead[7]`` are the outputs of the cells that drive their
D pins.

Superseded gates
----------------

Nine base gates lose all their loads. Their inputs are tied and their
outputs left open in the layout.

* ``_2038_``, ``_2041_``, ``_2045_``, ``_2050_``: the old drivers of
  ``sel[1]``, ``sel[4]``, ``sel[7]``, ``sel[10]``
* ``_1816_``: the inverter of ``take_barrier[0]`` for the slot 0 token term
* ``_1738_``: the old ``kept`` term of slot 2 pipe 3
* ``_1755_``, ``_1752_``: the inverters of the ``kept`` terms of slot 1
  pipes 1 and 2
* ``_1318_``: the inverter that gave ``~commit_set[2][3]`` to its
  ``done_after`` gate alone

Spare cells used
----------------

At most two thirds of each type may be used, in the pool and on the floor.
The BUFx8 is kept for the scan enable of the mask flops.

=================  ====  =========  =====
Cell               Used  Available  Limit
=================  ====  =========  =====
SDFHx1 (L)           16         24     16
BUFx8 (L)             0          1      0
INVx1                11         24     16
NAND2x1              30         60     40
NOR2x1               30         48     32
AND2x2               28         48     32
OR2x2                24         36     24
AOI22x1              32         48     32
AO22x1                6         24     16
AO21x1               16         24     16
AOI21x1               8         12      8
OAI21x1               1         12      8
AO32x1                0         24     16
NAND3x1               0         24     16
AND3x1                0         12      8
AND4x1                4         12      8
OR4x1                 2          6      4
BUFx2                 8         12      8
BUFx2 (floor, L)      8         59     39
=================  ====  =========  =====

The change uses 208 gates and 16 flops, reconnects 82 pins, moves four outputs
and supersedes nine gates. The mask logic alone takes 80 gates and the
acknowledge test 16. SDFHx1, OR2x2, AOI22x1, AO21x1, AOI21x1 and BUFx2 are at
their limit, and there is room in NAND2x1, AND2x2, AO22x1, AO32x1, NAND3x1,
AND3x1, AND4x1 and OAI21x1.

Proof
-----

``make metal-change-check`` regenerates ``change.txt`` from ``change.py`` and
stops if the committed file differs, then runs the check. The check:

* applies the change to the controller module of the base netlist, with
  ``top:`` nets resolved through the ``u_inject_ctrl`` port connection
* rejects unknown cells, cells outside the pool, pool use above two thirds,
  references to missing cells, nets or pins, reads of buffer outputs,
  reconnected buffer pins, unused new gates, loops, superseded gates that
  still have a load and unloaded base gates that are not superseded
* synthesizes the patched RTL with Yosys without ABC, which keeps the
  register names of the base flow, and proves with z3 that the next state of
  every register (scan enable low) and every output of the patched netlist
  equal the RTL's, registers matched by name and the mask flops by
  ``mask[s][p]``

Result: 206 of 206 points proved (158 registers, 48 output bits).

Timing
------

Each form was timed with the trial flow: the change applied to the clock-tree
database of the compact spare base, SS corner, placement wire estimates. The
figures are setup slack in ps.

=========  =============  ==================  ==============================================
Form       Before swaps   After swaps         Worst endpoints before swaps
=========  =============  ==================  ==============================================
Attempt 1  -119.3         -39.7 (50 swaps)    ``ahead[7]`` -119.3, ``oldest[0]`` -115.0,
                                              mask flop ``mask[2][3]`` -89.3,
                                              ``u_staging3.room`` -66.7
Attempt 2  -56.3          -1.1 (17 swaps)     ``ahead[7]`` -56.3, ``oldest[0]`` -55.0,
                                              ``head_data[383]`` -14.4,
                                              ``head_data[382]`` -12.5
=========  =============  ==================  ==============================================

Without the change the worst slack of the same database is 1.6 (an injector
head register). In the attempt 2 trial every controller endpoint other than
``oldest[0]`` and ``ahead[7]``, the mask flops included, has at least 2.4, so
the pass costs the ``done``, ``busy``, ``freed_q``, token and candidate
registers no slack that the trial can see. Below 2.4 there are only the two
slot order registers and five top-level head registers (-14.4 to -0.7).

What remains slow:

* ``oldest[0]`` and ``ahead[7]`` through the ``kept`` search of slots 0 and 1.
  The worst path runs from ``token_set[0][0]`` (108 ps, four loads) through
  the pass NAND2 and the ``unset`` AND2x2 into the base ``kept`` term, the
  ``kept`` gate and five gates of the base search, then the AO22 at the D pin.
  Only three of these gates are spares. Slots 2 and 3 use the folded AOI21
  and no longer appear among the worst paths. Folding slots 0 and 1 as well
  needs eight more AOI21x1 and eight more INVx1 (slots 0 and 1 have
  ``commit_set`` only inverted), which the limits do not allow. The pool
  would need 24 AOI21x1 and 35 INVx1 for that form. It was not tried.
* ``head_data[383]``, ``head_data[382]``, ``head_data[123]`` and
  ``head_data[124]`` (top-level head registers, -14.4 to -3.5). Their paths
  run from ``fully_acked[1]`` through ``commit_ok[1]`` and ``take_barrier[1]``
  into the pop logic, both of which now also drive the spare ``sel[4]`` AO22.
  The cause was not isolated further.
* The earlier trials of attempt 2 showed two reset effects that the present
  form avoids: loads on the ``rst`` port net slowed ``u_staging3.room`` by
  about 65 ps, and the weak ``rst | alloc`` inverter of slot 2 made the mask
  flops of that slot the worst spare endpoints.

What is not proved or measured here:

* Timing after routing. The trial uses placement estimates.
* Scan. The mask flops' CLK, SE and SI are left to the layout stage.
* The reference netlist stands for the RTL through Yosys's generic
  synthesis. There is no separate RTL-level proof.

Attempt 1
---------

The first form kept the base logic as the value without a pass and computed
the release that a pass adds beside it: per slot a ``settled`` NAND3 per pipe,
a free-slot ``closed`` term, an AND of the two and a ``hold`` select that each
register took in a last gate (AO32 for ``done``, AND2 for ``busy``, OR2 for
``freed_q``). The ``kept`` terms took the ``settled`` terms, and a ``step``
chain of five more gates after ``hold`` moved ``oldest`` to
``next_alloc + 1``. It was proved equal to the RTL, but ``token_set`` drove
seven new loads (the pass NAND2, the done AO32, four mask AOI22 and a token
AND2) and the path from ``token_set`` to ``ahead[7]`` had eleven spare gates.
Its trial on the first spare base, whose pool was spread along a long channel,
gave -381.6 at ``ahead[7]``, -369.8 at ``oldest[0]``, -246.1 at ``freed_q[0]``
and -195.5 at ``done[15]``. On the compact spare base the same change gave
-119.3 at ``ahead[7]`` before flavour swaps and -39.7 after 50 swaps.
