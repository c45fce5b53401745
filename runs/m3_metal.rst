M3: the metal-only revision on spare base S4
============================================

M3 is ``make metal`` at six threads on S4's final database (flow of commit
ffbccd4), run in its own folders (``build/metal3``, ``build/metal3_work``).
It is the third attempt at the metal-only revision and answers M2's two
misses. S4 is the spare base after the reworked closing stage. On the flow's
extraction it has setup +12.8 ps at SS (``head_data[382]``), hold +1.9 ps at
FF in the functional mode (+4.4 ps in shift) and no slew miss at SS or FF.

Cause and fix
-------------

M2's setup miss on pipe 2's head registers came from two base nets on the
path out of ``busy[3]``: the take_barrier[2] net of ``_1705_`` and the
busy[3] net of ``_1174_`` (INVx3). The ``sel[7]`` AO22 sat 8 um off the
take_barrier[2] net because the binding measured each input to the nearest
pin of its base net, and that pin was the input of the superseded sel
driver ``_2045_``, which the patch ties off. The binding now ignores pins
that the change takes off a net (reconnected pins and superseded gates), and
the sel and free gates are bound right after the slot-order gates
(``eco/metal/first.txt``). The slack of the base nets is not weighed.

The pool loads of pipe 1's mask bits (``head_data[378]`` to ``[381]``) now
hang off floor BUFx2 spares near the head registers, as those of pipes 0 and
3 do. The floor serves 12 buffers, within its limit of 39.

The change passes ``make metal-change-check`` (206 of 206 proved) and the
stage's own eco check::

    new gates 212, mask flops 16, reconnected base pins 82, outputs moved 4, superseded gates 9, new nets 225
    metal: 1138 patch lines, 396 nets touched, 7 emptied nets removed
    eco check: controller proved equal; 0 registers and outputs of the block differ in simulation []

The single routing call left no violation and released no net. A first
start with the old binding was stopped in its routing call when the fault
in the binding was found. Only the second start is reported.

Placement estimate
------------------

Before routing, the unrouted database of the stage and S4's final database
were timed at SS on placement parasitics (sessions of their own, two
threads). The estimate put no slew miss on the pool (M2's estimate had
0.415 ns on pipe 1's mask bits), and the figures below.

=========================== ======== ======== ============
endpoint (SS, estimate)     S4 (ps)  M3 (ps)  M2 (ps)
=========================== ======== ======== ============
``head_data[255]``          +24.3    +29.5    not taken
``head_data[382]``          +14.1    -3.3     -14.1
``oldest[0]``               +94.3    +5.6     -4.0
``ahead[7]``                +111.5   +35.1    +31.5
=========================== ======== ======== ============

In the estimate ``head_data[382]`` lost 17 ps, mostly on the take_barrier[1]
net of ``_1694_`` (10.3 to 13.1 fF), since the ``sel[4]`` AO22 stands at the
pool's upper end, 12 um below ``_1694_``. On the routed database that
endpoint kept +11.6 ps. The estimate did not show the loss on the busy[3]
net that the routed database has (below).

Result
------

The stage's report (``build/metal3/reports/metal.txt``), S4 before and M3
after:

===== ====== ===== ========== ========= ========== ========= ============ ===========
mode  corner check WNS before WNS after TNS before TNS after fails before fails after
===== ====== ===== ========== ========= ========== ========= ============ ===========
func  SS     setup +12.8      **-3.4**  0.0        -3.4      0            1
func  SS     hold  +17.8      +16.9     0.0        0.0       0            0
func  TT     setup +196.2     +196.2    0.0        0.0       0            0
func  TT     hold  +11.7      +6.5      0.0        0.0       0            0
func  FF     setup +281.9     +281.9    0.0        0.0       0            0
func  FF     hold  +1.9       **-3.2**  0.0        -3.2      0            1
shift SS     setup +851.9     +851.9    0.0        0.0       0            0
shift SS     hold  +26.1      +16.9     0.0        0.0       0            0
shift TT     hold  +13.0      +6.5      0.0        0.0       0            0
shift FF     hold  +4.4       **-3.2**  0.0        -3.2      0            1
===== ====== ===== ========== ========= ========== ========= ============ ===========

Shift setup at TT and FF is unchanged (+900.4 and +926.0 ps). Other lines
of the report::

    nets_changed                               396
    nets_rerouted                              546
    before  122.6        head_data[255]$_DFFE_PP_/D
    after   90.1         u_inject_ctrl/oldest[0]$_SDFF_PP0_/D

The mask flops' clock leaves at TT went from 3 to 9 sinks and 11.5 to
16.3 ps worst slew before, to 6 to 13 sinks and 14.3 to 19.5 ps after.

Data slew, from sessions of their own on the same extractions against the
0.32 ns limit, is met at SS and FF before and after. The worst pin after is
the B input of the slot 0 pipe 0 token gate (``spare_pool_10_2_NAND2x1``,
on ``head_data[506]``'s buffer) at 0.303 ns at SS and 0.258 ns at FF. S4's
worst were 0.255 ns at SS and 0.240 ns at FF.

=========== ========== ========== ============================
endpoint    S4 (ps)    M3 (ps)    note
=========== ========== ========== ============================
head[255]   +15.4      **-3.4**   pipe 2, through busy[3]
head[250]   +38.3      +17.9      pipe 2
head[382]   +12.8      +11.6      pipe 1, through take_barrier[1]
oldest[0]   +112.1     +17.8      slot-order path
ahead[7]    +141.7     +48.3      slot-order path
=========== ========== ========== ============================

These are SS setup slacks of the functional mode from an own session on
the flow's extraction.

What is still open
------------------

- Setup at SS misses by 3.4 ps at ``head_data[255]``. The sel fix holds
  (``_1705_``'s net 6.4 fF against 7.6 fF in M2 and 6.3 fF in S4, 75.0 ps
  against 74.3 ps), but the busy[3] net of ``_1174_`` went from 19.2 to
  22.8 fF with the ``eco_free_s3`` NOR2 on it, and its delay and the wire to
  ``_1177_`` grew by 12 ps::

     S4   12   19.2  104.1   67.3  720.7 v u_inject_ctrl/_1174_/Y (INVx3_ASAP7_75t_L)
     M3   13   22.8  112.9   74.2  729.7 v u_inject_ctrl/_1174_/Y (INVx3_ASAP7_75t_L)

  M2 had the same 22.8 fF there, so part of M2's miss was this net too. The
  free gate of slot 3 should read busy[3] from a net off the path (a floor
  BUFx2 beside ``_1174_``, or the register's own output), and ``sel[4]``
  likewise needs a buffer beside ``_1694_``.
- Hold at FF misses by 3.2 ps in both modes at the scan input of ``mask[2][1]``
  (``spare_pool_19_0_SDFHx1``), shifted from ``mask[3][1]``
  (``spare_pool_0_3_SDFHx1``). The launch flop takes leaf 194 behind S4's
  relay buffers (clock at 227.9 ps), the capture flop leaf 205 (297.7 ps),
  and the QN-to-SI wire adds only 4 ps. The new binding moved ``mask[3][1]``
  beside ``stray[13]``, whose leaf is relayed. The chain order of the mask
  flops does not weigh clock arrival.
- Not run: sign-off, the own checks and the scan shift simulation of M3.
  The figures here are the flow's extraction only.
