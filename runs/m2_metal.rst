M2: the metal-only revision on spare base S3
============================================

M2 is ``make metal`` at six threads on S3's final database (flow of commit
70fea2b), run in its own folders (``build/metal2``, ``build/metal2_work``).
It is the second attempt at the metal-only revision after M1 on S2, and it
answers M1's three misses. Its measure is the stage's before-and-after report
on the flow's own extraction.

What M1's reports showed
------------------------

The setup miss at SS (-44.5 ps at ``oldest[0]``, -36.6 ps at ``ahead[7]``)
was not wire between spares alone. Timing M1's routed database against a
placement estimate of the same database put 49 ps between the two on the
path, 16 ps of it at ``_1313_`` (the base NAND2x1 of ``~commit_set[2][0]``,
RVT), 7 and 5 ps at the spare inverter and AOI21 after it, and the rest spread
over unchanged base nets. The form itself was slow: the commit term reached
the AOI21 of slot 2 through that NAND2 (110.6 ps, 143.6 ps slew) and an
inverter. Slot 3 pipe 0 had the same form (-29.3 ps) and also a late slot
term, ``_1790_``, which drove its AOI21 and token copy at 15 um and 14 um and
took 79 ps in M1 against 35 ps in the base. M1's worst path, timed on its
own extraction at SS (fanout, cap fF, slew ps, delay ps, time ps)::

     6   16.92  194.77   86.24  879.75 ^ u_inject_ctrl/_1312_/Y (NOR2x1_ASAP7_75t_SL)
     3    9.52  143.55  110.62 1019.90 v u_inject_ctrl/_1313_/Y (NAND2x1_ASAP7_75t_R)
     1    3.62   74.39   47.06 1069.54 ^ spare_pool_15_0_INVx1/Y (INVx1_ASAP7_75t_SL)
     3    9.00  104.31   44.29 1115.19 v spare_pool_21_11_AOI21x1/Y (AOI21x1_ASAP7_75t_SL)
                                -44.46   slack (VIOLATED)

The 76 slew misses at SS sat on the eight head mask nets of pipes 0 and 3.
Each is driven by an INVx1 beside its head register, 60 to 110 um from the
pool, and carried four or ten pool loads (``head_data[506]`` 0.504 ns,
``head_data[125]`` 0.462 ns).

The hold miss at FF (-1.6 ps on ``u_staging1``'s SRAM data inputs) came from
the capture clock, not from the mask flops' leaves. The rerouted
``head_data[125]`` ran 48.8 um on M6 beside ``clknet_1_1_0_clk``, which
feeds the SRAM's leaf, and added 5.8 fF of coupling to it (21.0 to 25.0 fF).
The leaf's input arrived 5.3 ps later, the SRAM clock 6.8 ps later, and the
slack fell from +3.1 to -1.6 ps.

Changes
-------

- The commit term of slots 2 and 3, pipes 0 and 1, is a spare AND2x2 of the
  two inputs of the base NAND2 (slot term and ``take_commit``), which skips
  the NAND2 and the inverter. Pipe 2 keeps the inverter (over 120 ps of slack
  in M1). Four AND2x2 more, four INVx1 fewer.
- The eight head mask bits of pipes 0 and 3 pass a floor BUFx2 near their
  register. The proof check admits the floor's BUFx2 under the pool's
  two-thirds rule.
- Spares are bound by the wire they add. An input from the base costs the
  distance to the nearest pin of its routed net, the gate's output net its
  half perimeter over the pins known so far. The gates of the slot-order
  paths are bound first, in the order of ``eco/metal/first.txt``, and the
  floor buffers last, with their input wire counted twice.

The change still passes ``make metal-change-check`` (206 of 206 proved) and
the stage's own eco check. 208 gates and 16 flops are bound, no cell was
added, moved or resized, and the single routing call left no violation with
no net released.

Result
------

The stage's report (``build/metal2/reports/metal.txt``), S3 before and M2
after:

===== ====== ===== ========== ========= ========== ========= ============ ===========
mode  corner check WNS before WNS after TNS before TNS after fails before fails after
===== ====== ===== ========== ========= ========== ========= ============ ===========
func  SS     setup +15.2      **-5.5**  0.0        -12.9     0            4
func  SS     hold  +17.1      +17.1     0.0        0.0       0            0
func  TT     setup +205.7     +200.0    0.0        0.0       0            0
func  TT     hold  +3.8       +3.8      0.0        0.0       0            0
func  FF     setup +282.2     +282.2    0.0        0.0       0            0
func  FF     hold  **-7.0**   **-7.0**  -63.8      -51.7     24           21
shift SS     setup +851.9     +851.9    0.0        0.0       0            0
shift SS     hold  +17.1      +17.1     0.0        0.0       0            0
shift TT     hold  +3.8       +3.8      0.0        0.0       0            0
shift FF     hold  **-7.0**   **-7.0**  -56.9      -46.2     18           15
===== ====== ===== ========== ========= ========== ========= ============ ===========

Shift setup at TT and FF is unchanged (+900.4 and +926.0 ps). Data slew,
from sessions of their own on the same extractions against the 0.32 ns limit,
is met at SS before and misses after on 20 pins (0.3363 ns), and misses at
FF on S3's own 12 pins (0.3259 ns) before and after. M1 had 76 pins at
0.504 ns at SS. Other lines of the report::

    nets_changed                               390
    nets_rerouted                              538
    before  137.3        head_data[255]$_DFFE_PP_/D
    after   100.9        u_inject_ctrl/oldest[0]$_SDFF_PP0_/D

The mask flops' clock leaves at TT (the stage's leaf step) went from 3 to 9
sinks and 11.6 to 16.0 ps worst slew before, to 5 to 13 sinks and 13.5 to
18.5 ps after.

A session of its own on the same extraction (two threads at most) gave the
details. The slot-order paths now meet: ``oldest[0]`` +14.0 ps and
``ahead[7]`` +40.8 ps at SS, the commit inputs of slot 3 pipes 0 and 1 +49.6
and +69.0 ps. The late slot term of slot 3 pipe 0 is the worst spare input, at
+14.0 ps (M1 -17.4 ps). Data slew at SS from pipes 0 and 3 is gone (the
buffers' inputs see at most 0.196 ns), and ``clknet_1_1_0_clk`` keeps S3's
20.8 fF: M1's worst SRAM data input of ``u_staging1`` (``wd_in[26]``)
holds with +16.0 ps at FF.

What is still open
------------------

- Setup at SS misses by 5.5 ps on four of S3's own worst endpoints,
  ``head_data[250]``, ``[251]``, ``[252]`` and ``[255]`` (pipe 2's head
  registers, +15.2 ps in S3). Their path runs through ``busy[3]`` and
  ``take_barrier[2]`` (``_1705_``). The net of ``_1705_`` carries the
  ``sel[7]`` AO22, which M2 bound 8 um further from it than M1 did, and went
  from 6.1 to 7.6 fF (+9.7 ps).
  The binding does not weigh a base net's own slack, so the ``sel`` and
  ``free`` gates should join the first list or take a weight by slack.
- Data slew at SS misses on 20 pins at 0.336 ns, the pool loads of
  ``head_data[379]`` and ``head_data[381]`` (pipe 1, not buffered). A
  placement estimate taken during the run had shown it (0.415 ns), too late
  to start again. Buffering pipe 1 as pipes 0 and 3 needs four more floor
  BUFx2.
- Hold at FF (-7.0 ps on the pipe 3 flit outputs, 24 ends before and 21
  after) and FF slew (0.3259 ns, 12 pins) are S3's own.
- Not run: sign-off, the own checks and the scan shift simulation of M2. The
  figures here are the flow's extraction only.
- After the run an unused list was dropped from the binding script. On M1's
  netlist dump it writes the same patch byte for byte, and it was not run on
  S3 again.
