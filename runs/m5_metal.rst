M5: the metal-only revision on spare base S6
============================================

M5 is ``make metal`` at six threads on S6's final database, read from a
copy (``make metal SPARE_BUILD=build/spare_s6 METAL=build/metal5
METAL_WORK=build/metal5_work METAL_THREADS=6``, flow of commit 5090e95 for
the binding, with S6's base). It is the change of M3 (``eco/metal``,
unchanged: 206 of 206 proved by ``make metal-change-check`` in M3) with
the two causes of M3's misses answered, one in the base and one in the
binding:

- Setup at SS, -3.4 ps in M3 at ``head_data[255]``: the slot 3 free gate
  joins the busy[3] net of ``_1174_``, and the rerouted net grew from 19.2
  to 22.8 fF. The gate sits 0.4 um from a load of that net
  (``_1942_``), so the growth is the new route's, not the stub's, and no
  binding avoids it. The spare base now carries the margin instead: its
  tuning pass gives the six controller cells of that path that were not
  SLVT the SLVT flavour at their size (``flow/metal_tune_swaps.txt``, run
  S5), as the trial of the change did for the slot-order paths.
- Hold at FF, -3.2 ps in M3 at ``mask[2][1]``'s scan input: a mask flop
  had joined the clock leaf of ``stray[13]``, which sits behind a relay of
  the closing stage and is clocked about 70 ps earlier than the
  controller's other leaves. The binding (``scripts/metal_patch.py``) now
  joins the mask flops only to leaves whose driver, or the driver above it,
  is no relay; on S4's netlist this moved two mask flops from leaf 194 to
  leaves 190 and 193, and here they take leaves 190 to 206 (below).

The change on S6, from ``m5/metal_cells.txt``::

    new gates 212, mask flops 16, reconnected base pins 82, outputs moved 4, superseded gates 9, new nets 225

The routing ran in one call with no violation and no released net.

A run M4, the same on S5's database (``build/metal4``), was stopped in its
before-and-after timing once S6 was made; its final timing on the flow's
extraction had setup +11.3 ps at SS (``head_data[382]``; ``head_data[255]``
+26.0 ps) and no hold miss. It is not reported further.

Result
------

The stage's report (``m5/metal.txt``), S6 before and M5 after, on each
database's own extraction, one corner a session:

===== ====== ===== ========== ========= ========== ========= ============ ===========
mode  corner check WNS before WNS after TNS before TNS after fails before fails after
===== ====== ===== ========== ========= ========== ========= ============ ===========
func  SS     setup +12.8      +11.3     0.0        0.0       0            0
func  SS     hold  +10.4      +10.4     0.0        0.0       0            0
func  TT     setup +202.9     +199.7    0.0        0.0       0            0
func  TT     hold  +7.9       +7.9      0.0        0.0       0            0
func  FF     setup +285.3     +285.3    0.0        0.0       0            0
func  FF     hold  +1.9       +1.9      0.0        0.0       0            0
shift SS     setup +851.9     +851.9    0.0        0.0       0            0
shift SS     hold  +23.4      +23.7     0.0        0.0       0            0
shift TT     setup +900.4     +900.4    0.0        0.0       0            0
shift TT     hold  +12.7      +13.0     0.0        0.0       0            0
shift FF     setup +926.0     +926.0    0.0        0.0       0            0
shift FF     hold  +4.4       +4.5      0.0        0.0       0            0
===== ====== ===== ========== ========= ========== ========= ============ ===========

Other lines of the report::

    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, cells_swapped 0
    nets_changed 397, nets_rerouted 538, nets_reconnected 172, nets_removed 7
    injection loop at SS   before 156.9 ps (head_data[255])   after 94.9 ps (u_inject_ctrl/oldest[0])

The report lists the 173 drivers whose loads the change altered, with the
setup and hold slack of their other loads before and after at SS, TT and FF
(the reference document on incremental ECO, *Why the effect of a small
circuit change does not end at the changed cell*, title translated from the
Korean, judges a change by the loads of every driver that it touches).

Clock leaves of the mask flops at TT (sinks and worst slew, before and
after; limit 60 ps)::

    clknet_leaf_190_clk_regs    8 to 9     13.8 to 14.7 ps
    clknet_leaf_191_clk_regs    9 to 12    14.4 to 17.6 ps
    clknet_leaf_193_clk_regs   11 to 12    14.4 to 15.8 ps
    clknet_leaf_196_clk_regs    9 to 10    14.0 to 15.2 ps
    clknet_leaf_197_clk_regs    9 to 13    13.0 to 15.7 ps
    clknet_leaf_203_clk_regs    9 to 11    13.7 to 15.5 ps
    clknet_leaf_205_clk_regs    7 to 8     16.3 to 19.3 ps
    clknet_leaf_206_clk_regs    3 to 6     11.5 to 14.0 ps

Spares used and left, by type, are in ``m5/metal_cells.txt``: of the pool,
28 of 48 AND2, 30 of 60 NAND2, 30 of 48 NOR2, 32 of 48 AOI22, 24 of 36 OR2,
16 of 83 scan flops (the mask flops) and the one BUFx8 for their scan
enable; of the floor, 12 of 59 BUFx2.

Sign-off
--------

After ``make views-commit REV=metal METAL=build/metal5`` and with the
``[frozen]`` exceptions written by ``scripts/frozen_except.py --metal`` from
M5's binding, ``signoff run signoff/cfgseq_metal.toml -D base=build/spare_s6
-D flow=build/metal5 -j 6 --record`` (``build/signoff/cfgseq_metal_m5``,
28 minutes; ``m5/signoff.txt``): **SIGNOFF PASS, 30 passed** (not
applicable: antenna, levels, faults, record). The revision's four pending
rows were taken out before the run.

================================ ============ ============ ===========
item                             S6 (base)    M5           limit
================================ ============ ============ ===========
frozen: ports to clock tree      (start)      0 changes    0
cells added, moved, resized      (start)      0, 0, 0      0
setup, func, SS                  +12.8 ps     +11.3 ps     0
hold, func and shift, FF         +2.4 ps      +2.6 ps      0
data slew, SS                    0.255 ns     0.319 ns     0.32 ns
clock slew, TT                   39.3 ps      39.3 ps      60 ps
port register skew, SS           45.5 ps      45.4 ps      50 ps
static drop, VSS                 2.95 %       2.95 %       3 %
power                            73.6 mW      73.7 mW
================================ ============ ============ ===========

Equivalence against the patched RTL, LVS, DRC, routing, the bench,
gate-level simulation, coverage and mutants passed.

The own checks (``make checks BUILD=build/metal5
CHECKS_DIR=build/checks/metal5``, ``m5/own_checks.txt``) all pass: the scan
shift simulation through 16 chains (chain 7 now 965 flops long with the
mask flops, 4,555 bits compared), the four-state simulation, the SLVT
share, the port registers (m_axis spread 46.9 ps at SS), the link depths and
the outline.

Its release run, ``signoff run signoff/cfgseq_metal.toml -D
base=build/spare_s6 -D flow=build/metal5 --release -j 6`` at commit 2dacd2b
(``m5/release.txt``, 35 minutes), gave SIGNOFF PASS, 31 passed.

What stays weak
---------------

- Data slew at SS is 0.319 ns against 0.32 ns at a pool gate's input
  (``spare_pool_12_9_AOI22x1/A2``), a margin of 1 ps; the flow's own
  sessions of M3 had 0.303 ns at the nearest pool gate.
- Hold at FF keeps 2.6 ps and setup at SS 11.3 ps, both on base paths
  (``scan_in[0]`` into a prefetch flop; ``head_data[382]``).
- The slot 3 free gate still adds its reroute to the busy[3] net; the base's
  SLVT cells on that path carry it, which is margin spent in the base.

