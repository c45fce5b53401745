Barrier-rule change as a metal-only patch
=========================================

The barrier-rule revision of the injection controller (the patch to
``cfgseq_inject_ctrl``) is applied to the existing controller netlist with
spare cells and reconnections only. Every new gate is a spare cell of the pool
placed near the controller, and every other change moves an input pin of an
existing cell. No cell is added, removed or resized. The change is written by
hand in ``change.py``, which emits ``change.txt``, and a SAT proof checks the
patched netlist against the patched RTL.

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
* ``done_after[s][p] = done_after_base[s][p] | P[s][p]``, and ``freed``,
  ``busy``, ``done``, ``freed_q`` and the slot order follow from it
* ``mask[s][q] <= alloc[s] ? OR over p of (claim[s][p] & head_mask[4p+q]) : mask[s][q]``,
  reset to 0
* ``fully_acked_next[s] = busy[s] & AND over q of (acked | ack_set | ~mask[s][q])``
* ``sel[3p+1] = take_commit[p] | (take_barrier[p] & m[p])``

The head mask bits are top-level ``head_data`` nets. With the port connection
written MSB first, ``head_mask[4p+q]`` is ``head_data[128*(3-p)+122+q]``, so
pipe 0 has bits 506 to 509 and pipe 3 has bits 122 to 125.

Late signals and the select form
--------------------------------

The controller's one-cycle loop runs from the registers through ``commit_ok``,
the choice (``take_*``, late because of ``gap_q``), claim and ``alloc``,
``done_after`` and ``freed`` to the next state of ``busy``, ``done`` and the
slot order. The change reads two groups of late nets, both one gate after the
choice: the base ``token_set[s][p]`` and ``~commit_set[s][p]``. Everything else
it reads is early: register outputs, the head data and the new mask registers.

A pass only adds release, so the base logic stays as the value without a pass
and the release with a pass is computed beside it:

* With a pass at slot ``s``, ``alloc[s]`` equals ``~busy[s]``, so this release
  needs neither ``alloc`` nor ``done_after``.
* A busy slot is released when every pipe has its done bit, commits or
  passes. Each pipe gives one NAND3 (``settled``) of the done flop's QN,
  ``~commit_set`` and ``~P``.
* A free slot is released when every pipe commits or passes in this cycle
  (``closed``).
* ``hold[s] = ~(any pass at s & release with a pass)``, one NAND2 of an
  AND4 of the four ``~P`` terms (inverted) and the release.

``hold[s]`` and its inverse ``released[s]`` are the late select. With a pass
the new ``freed`` is the release with a pass, which contains the base
``freed``, so ``released[s]`` is exactly the release that the pass adds. Each
register takes it in one gate at its D pin:

==================  =========================  ==========================================
Register            Base D net kept            Last gate
==================  =========================  ==========================================
``done[s][p]``      base done D (NOR2)         AO32: ``hold & (D | token_set & ~m & ~rst)``
``busy[s]``         base busy D (NOR2)         AND2: ``D & hold``
``freed_q[s]``      base freed_q D (NOR3)      OR2: ``D | released``
``oldest[1:0]``     base oldest D (AOI21)      AO22: ``step ? next_alloc + 1 : D``
==================  =========================  ==========================================

Every pass term carries ``~rst`` (``NOR2(m[p], rst)``), so no select acts
during reset and the base reset terms stay in charge.

The slot order needs two more pieces:

* A pass adds to ``done_set``, so the four ``kept[s]`` gates of the base
  search take the ``settled`` terms in place of the base ``done | commit_set``
  terms. Slots 2 and 3 read them directly, slots 0 and 1 through an inverter
  each, because their gate builds ``kept`` from the inverse.
* The base never allocates and frees a slot in one cycle, so its search has no
  ``alloc & freed`` term. With a pass that case exists, and when no slot is
  kept it moves ``oldest`` to ``next_alloc + 1``. ``step = ~any_kept & OR over s
  of (released & ~busy)`` selects that value at the D pins of ``oldest[0]`` and
  ``ahead[7]``, the register that holds ``oldest[1]``.

Timing
------

We compared the base controller with the patched one in OpenSTA at the SS
corner, 1 GHz, ideal clock, no wires, inputs at zero delay behind a BUFx2 and
no buffering of the new loads. The figures are the latest arrival at each
register group's D pins in ps.

==============  =====  =======  =====
Registers       Base   Patched  Delta
==============  =====  =======  =====
``done``          424      498    +74
``busy``          424      491    +67
``freed_q``       406      481    +75
``oldest``        415      542   +127
``token_sent``    426      485    +59
``commit_sent``   409      466    +57
``next_alloc``    417      467    +50
``candidate``     429      439    +10
``mask``            0      473      .
==============  =====  =======  =====

Most of the loss is load rather than depth. Each base ``token_set`` net is a
NOR2 or NOR3 of drive 1, and the change adds six to seven loads to it: the
``~P`` NAND2, the done AO32, the four mask AOI22 and a token AND2. Its delay
grows from about 30 ps to about 70 ps, and that reaches every register after
the choice, including those whose logic did not change. The select gates add
20 ps to 30 ps at the D pins. The longest new path runs through the free-slot
release (NAND2, AND2, AOI21, AND2, OR2, AND3, NAND2, INV, OR2 from
``token_set`` to ``freed_q``). The slot order loses most because the pass
enters at the ``kept`` gates, five gates before its D pins, and not at a last
gate.

A layout with real wires must confirm these numbers. The largest single gain
left would be a local buffer between each ``token_set`` net and its mask
AOI22, which needs sixteen buffers where the pool allows eight.

Other registers
---------------

* ``token_sent`` and ``candidate``: their cones read the base ``token_set``
  term (plain, with ``~rst``, or inverted). Each such pin is moved to that term
  ANDed with the pipe's own bit. For slot 0 pipe 0 the term is an OR3 of
  ``~take_barrier[0]``, ``rst`` and the inverted slot decode, whose first input
  moves to ``NAND2(take_barrier[0], m[0])``.
* ``fully_acked``: each of the sixteen ``acked | ack_set`` inputs of the four
  AND trees moves to ``OR2(acked | ack_set, QN of mask[s][q])``.
* ``mask[s][q]``: two AOI22 and a NAND2 build the OR over the claiming pipes,
  a NOR2 keeps the old value when the slot is not allocated, and an AO21 with
  ``~busy & ~rst`` joins the two in front of the spare scan flop. A pipe that
  meets slot ``s`` claims it exactly when the slot is free, so ``token_set``
  with ``~busy`` is the claim.
* ``sel[3p+1]``: an AO22 of ``take_barrier & m`` and ``take_commit & commit_ok``
  (``take_commit`` implies ``commit_ok``) drives the output in place of the
  old gate, which has no other load inside the controller.

Reused base nets
----------------

We found every base net that the change reads by its simulation signature:
random words on the registers and ports, with the choice inputs biased so that
barriers and commits are frequent, against the same RTL signal evaluated on
the same words. A signature only proposes a net. The equivalence proof of
every register and output after the change confirms each use.

===========================  ===================================================
Signal                       Base nets
===========================  ===================================================
``token_set[s][p]``          16 NOR2 and NOR3 outputs (``_1373_`` ... ``_1719_``)
``~commit_set[s][p]``        16 NAND2 and INV outputs (``_1378_`` ... ``_1731_``)
``acked | ack_set``          16 AO21 and INV outputs (``_1848_`` ... ``_2067_``)
``busy[s]``                  ``_1169_``, ``_1249_``, ``_1175_``, ``_1174_``
``rst | alloc[s]``           ``_1810_``, ``_1819_``, ``_1882_``, and the inverse of ``_1833_``
``take_barrier[p]``          ``_1685_``, ``_1694_``, ``_1705_``, ``_1715_``
``take_commit[p]``           ``_1312_``, ``_1305_``, ``_1308_``, ``_1316_``
``commit_ok[p]``             ``_1339_``, ``_1226_``, ``_1329_``, ``_1297_``
``kept[s]``                  ``_1748_``, ``_1757_``, ``_1740_``, ``_1733_``
===========================  ===================================================

No buffer output is read. Where a signal exists only behind a synthesis
buffer, the net that drives the buffer is used. The base D nets of the
registers are the outputs of the cells that drive their D pins.

Superseded gates
----------------

Twenty base gates lose all their loads. Their inputs are tied and their
outputs left open in the layout.

* ``_2038_``, ``_2041_``, ``_2045_``, ``_2050_``: the old drivers of
  ``sel[1]``, ``sel[4]``, ``sel[7]``, ``sel[10]``
* ``_1816_``: the inverter of ``take_barrier[0]`` for the slot 0 token term
* ``_1728_``, ``_1732_``, ``_1734_``, ``_1735_``, ``_1736_``, ``_1738_``,
  ``_1739_``, ``_1745_``, ``_1746_``, ``_1751_``, ``_1752_``, ``_1753_``,
  ``_1754_``, ``_1755_``, ``_1756_``: the ``done | commit_set`` terms that
  only the ``kept`` gates read

Spare cells used
----------------

At most two thirds of each type may be used. The BUFx8 is kept for the scan
enable of the mask flops.

=================  ====  =========  =====
Cell               Used  Available  Limit
=================  ====  =========  =====
SDFHx1 (L)           16         24     16
BUFx8 (L)             0          1      0
INVx1                16         24     16
NAND2x1              39         60     40
NOR2x1               26         48     32
AND2x2               32         48     32
OR2x2                24         36     24
AOI22x1              32         48     32
AO22x1                8         24     16
AO21x1               16         24     16
AOI21x1               8         12      8
OAI21x1               0         12      8
AO32x1               16         24     16
NAND3x1              16         24     16
AND3x1                8         12      8
AND4x1                4         12      8
OR4x1                 1          6      4
BUFx2                 0         12      8
=================  ====  =========  =====

The change uses 246 gates and 16 flops, reconnects 78 pins, moves four outputs
and supersedes 20 gates. Ten types are at their limit, so a later fix has room
only in NAND2x1, NOR2x1, AO22x1, OAI21x1, AND4x1, OR4x1 and BUFx2.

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

What is not proved here:

* Timing. The figures above come from a netlist without wires.
* Scan. The mask flops' CLK, SE and SI are left to the layout stage.
* The reference netlist stands for the RTL through Yosys's generic
  synthesis. There is no separate RTL-level proof.
