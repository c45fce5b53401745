# cfgseq

`cfgseq` is the in-band configuration sequencer of a four-pipe programmable
switch. Host table writes arrive as 128-bit flits, in batches from a DMA
stream or one at a time over APB, are queued in SRAM, copied into per-pipe
staging and placed into the gaps that each pipe head announces, so that
configuration stays ordered with packets. Barrier tokens, acknowledges and
commit tokens let every pipe flip its shadow entries atomically, and one
completion per batch returns to the host. The block is closed flat in ASAP7
at 1.0 GHz with ten `fakeram_256x128` SRAMs.

<img src="runs/r9/6_final.png" width="600" alt="cfgseq routed, run R9">

The picture is the routed GDS of run R9, the signed-off base revision
(signal metals M3 to M7 and the supply straps). It shows the SRAM row across
the middle band in facing pairs with the injection controller in the centre
channel, pipes 0 and 1 on the north edge, pipes 2 and 3 on the south edge,
host interfaces on the west edge and scan on the east edge.

## Status

The base revision is **signed off**: `signoff run signoff/cfgseq.toml` gave
**SIGNOFF PASS** (29 checks passed, none pending) on run R9's final layout,
in func and shift at SS, TT and FF, with the locked outline goal met
(`runs/r9_closure.rst`, flow at commit 387dae8, eight threads).

- Run R10 built the base revision from a clean checkout of commit a924ff9 in
  an empty build folder with `make` at the pinned eight threads (160 minutes
  to the GDS): every stage report, the final DEF and the netlist equal R9's
  byte for byte, and `make signoff` there gave SIGNOFF PASS with the same
  figures (`runs/r10_clean_build.rst`; the lock check was not applicable
  in that clone, which lay outside the project's folder). The own checks
  passed 33 of 33 on that build.
- The SRAM clock lead of the specification is reached on seven of ten SRAMs
  only; three tries at it are recorded, and hold repair covers the other
  inputs (hold +4.1 ps at FF at sign-off).
- The barrier-rule ECO revision is **signed off**: `make eco` on R9's
  layout (run R9g, `runs/r9g_eco.rst`, flow of commit 51e8a6b, six threads)
  gives **SIGNOFF PASS** of `signoff/cfgseq_eco.toml` in func and shift at
  SS, TT and FF, with setup +5.9 ps at SS, hold +4.1 ps at FF and all 300
  cells of the ECO budget used. Its views are in `views/eco`. The earlier
  ECO runs missed setup by 133.8 ps (R9e, `runs/r9_eco.rst`) and 46.2 ps
  (R9f, `runs/r9f_eco.rst`).
- **Release 1.1** is named below and is the release for tapeout: the spare
  pair, with the 1.0 pair kept as the fallback. All four layouts pass their
  release runs, and `make signoff` from a clean checkout (run C1) built all
  four and signed each off. Release 1.0 stays named below.
- **Release 1.1, the spare pair.** The
  spare base (`cfgseq_spare`) holds 957 spares: a pool of 451 cells beside
  the controller and 59 floor clusters (*cfgseq block specification*, Spare
  cells). Its first layout, S2 (`runs/s2_spare.rst`), met setup and hold and
  missed data slew, clock slew at TT, port register skew and static drop. A
  closing stage on S2's routed database mends these in passes of clock
  edits, data repair and routing, each on the extraction of the one before
  (run S4, `runs/s4_close.rst`); S4 missed port register skew at SS by
  3.3 ps and static drop on VSS by 0.08 %. A tuning pass gives the late
  port registers' leaf buffers and relays the fast flavour in place and
  moves relays' first buffers off the clock root (run S5,
  `runs/s5_close.rst`), and a last stage gives the m_axis data registers'
  clock gate and buffers a slower one (run S6, `runs/s6_balance.rst`, flow
  of commit 17b70d3). **S6 passes sign-off of `cfgseq_spare` (SIGNOFF PASS,
  29 passed) and every own check.** The earlier closing run S3
  (`runs/s3_close.rst`) is kept as a record. The metal-only revision
  (`cfgseq_metal`) is derived by hand (`eco/metal`) and proved against the
  patched RTL. Routed on S2 (run M1, `runs/m1_metal.rst`) it passed the
  frozen check (no cell added, moved or resized; base layers and clock tree
  kept), equivalence, LVS and routing, and missed setup by 44.5 ps at SS.
  A second form of the change, routed on S3 (run M2, `runs/m2_metal.rst`),
  met the slot-order paths (+14.0 ps) and missed setup by 5.5 ps on four
  pipe 2 head registers and data slew on pipe 1's mask bits. The third
  attempt, routed on S4 (run M3, `runs/m3_metal.rst`), meets data slew at
  every corner and the slot-order paths (+17.8 ps), and misses setup at SS
  by 3.4 ps (`head_data[255]`, through the busy[3] net that a spare free
  gate loads) and hold at FF by 3.2 ps (a mask flop's scan input shifted
  across a relayed leaf), both by the flow's own extraction. The fourth
  attempt, routed on S6 (run M5, `runs/m5_metal.rst`), carries M3's change:
  S5's tuning pass gives the six base cells of M3's worst path the SLVT
  flavour, and the binding keeps the mask flops off relayed clock leaves.
  **M5 passes sign-off of `cfgseq_metal` (SIGNOFF PASS, 30 passed: frozen
  with no cell added, moved or resized, setup +11.3 ps at SS, hold +2.6 ps at
  FF) and every own check.** Both passed their release runs at commit
  2dacd2b (`runs/s6/release.txt`, `runs/m5/release.txt`) and again with the
  design and flow files of commit 31b42ca (`runs/s6/release2.txt`, SIGNOFF
  PASS, 30 passed; `runs/m5/release2.txt`, SIGNOFF PASS, 31 passed). Run C1
  (`runs/c1_clean_signoff.rst`), the whole `make signoff` from a clean
  checkout, built all four layouts in two parts (11 h 51 min of wall time
  in all, more than one working session) and gave SIGNOFF PASS of
  `cfgseq`, `cfgseq_eco`, `cfgseq_spare` and `cfgseq_metal`, with the own checks passing on every layout. Its base,
  spare base and metal-only layouts equal R11's, S6's and M5's (final DEF
  and netlist), and its sign-off figures equal R10's, R9g's, S6's and M5's.

**RTL freeze.** The RTL is frozen at commit c93ece2: the full-size runs R3 to
R5 and the sign-off checks called for no RTL change. The outline that 56%
utilization gives on the frozen netlist, counted with macros, in a 2:1 core, is
a die of **284.688 x 144.720 um** (core 280.368 x 140.400 um), derived in the
specification under Floorplan. From now on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Sign-off figures of the base revision are from the whole `signoff run` of
run R9 (RTL of c93ece2), repeated exactly by R10 from a clean checkout. The
ECO revision's table is sign-off's run on R9g's layout; its
bench, coverage and mutants run in CI (98.7% and 100% of lines, 95.7% and
97.5% of branches, 93.3% of mutants, base and ECO).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +7.6 ps at SS in func, +416.0 ps in shift | R9 |
| hold | FF, 8 ps uncertainty | +4.1 ps at FF, +10.0 at TT, +16.8 at SS, both modes | R9 |
| APB clock | 100 MHz, asynchronous | met; crossing bounded to 1 ns | R9 |
| modes | func and shift | both timed at SS, TT and FF | R9 |
| throughput | at least 0.995 flits per cycle | 0.99611 (256/257) | R9, bench workload |
| size | about 50,000 placed instances | 51,202 placed (fill and taps excluded) | R9 |
| outline | die at most 41,200.1 um2 | 284.688 x 144.720 um, 41,200.05 um2 | R9 |
| utilization | 56% in a 2:1 core | 59.9% final; core 280.368 x 140.400 um | R9 |
| routing layers | signals M1 to M7, M8 and M9 for power | signals M2 to M7, grid to M9; 0 router violations | R9 |
| scan | 16 chains, clock gating on staging and prefetch | 15 chains on clk (948 or 949 flops), one on pclk (737); shift simulation passes | R9, `make checks` |
| SLVT | at most 25% of instances | 1.6% (818 of 51,202) | R9, `make checks` |
| static IR drop | at most 3% per rail, SRAMs at 1.5 mW | 2.03% (14.2 mV) | R9 |
| port registers | within 50 ps of the mean latency | 42.2 ps | R9 |
| clock slew | 60 ps at TT | 58.9 ps | R9 |
| data slew and load | Liberty limits | no pin over at any corner | R9 |
| DRC and LVS | no rule class beyond a stock block's | 0 beyond stock; LVS clean | R9 |
| SRAM clock lead | about 60 ps where the tree gives it | 43 to 74 ps on nine SRAMs, 3.3 ps on `u_staging2` bank 1 | R9, round 2 extraction |
| power | (reported) | 72.1 mW at TT, 1.37 mW leakage | R9 |
| link latency | at most 4 cycles, 3 planned | 3 register stages on every pipe | R9, `make checks` |
| coverage | 90% of lines and branches | 98.7% lines, 95.7% branches; mutants 93.3% | R9 |
| sign-off | SIGNOFF PASS in every mode and corner | base: **SIGNOFF PASS** (R9, R10); ECO revision: **SIGNOFF PASS** | R9, R10, R9g |

ECO revision, sign-off on run R9g's layout (flow at commit 51e8a6b; R9e and
R9f for the earlier runs):

| target | specification | measured | run |
|---|---|---|---|
| setup | as the base | +5.9 ps at SS in func (R9f: -46.2, R9e: -133.8) | R9g |
| hold | as the base | +4.1 ps at FF | R9g |
| data slew and load | Liberty limits | no pin over at any corner (R9e: 0.40 ns on 109 pins) | R9g |
| clock slew | 60 ps at TT | passed | R9g |
| ECO size | at most 300 cells added or moved | 300 (268 added, 32 moved; 47 removed, 170 resized, 30 flavour swaps, 1,311 nets rerouted) | R9g |
| frozen layout | only the mask flops and the moved cells change | passed, 16 flops and 79 moved or removed cells listed | R9g |
| equivalence | ECO netlist against the patched RTL | passed | R9g |
| DRC, LVS, IR | as the base | passed | R9g |
| views | LEF, Liberty, SDC rebuilt equal | passed (`views/eco`) | R9g |

Spare base, sign-off on run S6's layout (S2, the closing stage in passes,
its tuning pass and a last flavour swap, flow at commit 17b70d3, seven
threads; `runs/s5_close.rst`, `runs/s6_balance.rst`). The picture is S5's
routed GDS, whose shapes S6 keeps (it changes the flavour of ten clock
cells); the pool lies at the south end of the centre channel, among the
controller's cells.

<img src="runs/s5/6_final.png" width="600" alt="cfgseq_spare routed, run S5">

| target | specification | measured | run |
|---|---|---|---|
| setup | as the base | +12.8 ps at SS; met in func and shift at SS, TT and FF | S6 |
| hold | as the base | +2.4 ps at FF; met in both modes at every corner | S6 |
| spares | under 2% of placed instances | 957 of 57,383 placed, 1.7% (pool 451 and 34 ties, floor 59 x 8) | S6 |
| utilization | as the base | 61.2% | S6 |
| data slew | Liberty limits | 0.255 ns at SS; met at SS, TT and FF | S6 |
| clock slew | 60 ps at TT | 39.3 ps | S6 |
| port registers | within 50 ps of the mean latency | 45.5 ps at SS, 32.3 ps at TT, 25.8 ps at FF | S6 |
| port register window and spread (own check) | 350 to 550 ps at SS, spread at most 60 ps | met; m_axis 46.9 ps at SS (S5: 72.7 ps) | S6 |
| static IR drop | at most 3% per rail | 2.95% on VSS (20.6 mV at `clkbuf_leaf_21_clk`), 2.41% on VDD | S6 |
| equivalence, LVS, DRC, routing, crossings, bench, gatesim, mutants | as the base | passed | S6 |
| own checks | scan shift, four-state, SLVT share, port registers, link depth, outline | passed | S6 |
| views | LEF, Liberty, SDC rebuilt equal | passed (`views/spare`) | S6 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | S6 |

Metal-only revision, sign-off on run M5's layout (M3's change on S6, flow at
commit 5090e95 with S6's base, six threads; `runs/m5_metal.rst`). Its first
sign-off run, M1 on S2, missed setup by 44.5 ps (`runs/m1_metal.rst`).

| target | specification | measured | run |
|---|---|---|---|
| metal only | no cell added, moved or resized; base layers and clock tree kept but the 16 mask flops | passed: 0 changes; cells added, moved, resized 0 | M5 |
| equivalence | against the patched RTL | passed | M5 |
| setup | as the base | +11.3 ps at SS (S6 +12.8 ps) | M5 |
| hold | as the base | +2.6 ps at FF | M5 |
| data slew | Liberty limits | 0.319 ns at SS (limit 0.32 ns) | M5 |
| clock slew, port skew, IR | as the base | 39.3 ps at TT; 45.4 ps at SS; VSS 2.95% | M5 |
| routing, LVS, DRC | as the base | passed; routed in one call with no violation, 538 nets rerouted | M5 |
| own checks | as the base | passed (scan shift through 16 chains, chain 7 965 flops) | M5 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed | M5 |

Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## Release

**Release 1.1** is the commit that adds this paragraph (tag `v1.1`); its
design, flow, sign-off and view files are those of commit 31b42ca (RTL
frozen at c93ece2, the barrier-rule patch in `eco/`). It hands over four
layouts signed off, in two pairs:

- for tapeout, the spare base `cfgseq_spare` (run S6) and the barrier rule
  on it as the metal-only revision `cfgseq_metal` (run M5), which changes
  M1 to M7 and V1 to V6 only (`doc/integration.rst`), so that the base
  masks can be made before the pipe owners confirm the rule;
- as the fallback, the 1.0 pair: the base `cfgseq` (R9, rebuilt exactly by
  R10, R11 and C1) and the all-layer ECO revision `cfgseq_eco` (R9g,
  rebuilt by C1).

Their release runs, `signoff run --release` from the project's folder, on
R11's layout (`-D flow=build/flow`), C1's ECO layout on C1's base, S6's and
M5's, four sign-off jobs each and eight for the ECO revision:

    SIGNOFF PASS cfgseq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cfgseq_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cfgseq_spare: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cfgseq_metal: 31 passed; not applicable: antenna, levels, faults

The records are `runs/r11/release.txt` and `runs/s6/release2.txt` (at
commit 31b42ca), `runs/m5/release2.txt` (at de37645) and
`runs/c1/release_eco.txt` (at e97add3); the commits between 31b42ca and
these change only run records and documents. `make signoff` from a clean
checkout (run C1, `runs/c1_clean_signoff.rst`) built all four layouts and
gave SIGNOFF PASS of all four configurations with every own check passing;
the base, spare base and metal-only layouts equal R11's, S6's and M5's
(final DEF and netlist), and the ECO revision's sign-off figures equal
R9g's. That whole run took 11 h 51 min in two parts, more than one working
session: the base chain, with `make eco` after the base, sets its length
(`runs/c1_clean_signoff.rst`, What is open). Nothing is pending in the
sign-off configurations. What stays weak is listed in the run records:
static drop on VSS keeps 0.4 mV of margin and hold at FF 2.4 ps on the
spare base, data slew at SS 1 ps on the metal-only revision.

**Release 1.0** (tag `v1.0`) is the commit that added this section; its
design, flow, sign-off and view files are those of commit 94b8ed7. Both
revisions are handed over signed off. Their release runs,
`signoff run --release`, were made from the project's folder at that commit
on R9's layout (base, `-D flow=build/r9`) and R9g's layout (ECO,
`-D base=build/r9 -D flow=build/ecoB2`), six sign-off jobs each
(`runs/r9/release.txt`, `runs/r9g_eco/release.txt`):

    SIGNOFF PASS cfgseq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cfgseq_eco: 31 passed; not applicable: antenna, levels, faults

Nothing is pending. The base revision's layout is rebuilt byte for byte from
a clean checkout (R10); the ECO revision's, built from R9's layout in R9g,
is rebuilt byte for byte by `make eco` in empty folders (final DEF and
netlist compared, `runs/r9g_eco.rst`). An earlier naming of release 1.0, at commit d9b6a9f, handed the ECO
revision over unsigned (setup -46.2 ps); this one replaces it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cfgseq.toml --only lock,design,bench,coverage,mutants`,
checks that the committed cases equal the model's output, runs the flow
through placement, holds the placed database to the floorplan and scan
targets (`scripts/check_floorplan.py`) and runs `signoff run --early` on it.
It then runs the same lock, design, bench, coverage and mutant checks on the
ECO revision (`make test-eco`), which the metal-only revision shares, and
proves the metal-only change against the patched RTL (`make
metal-change-check`).

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, one database per stage under `build/flow/`, each stage rebuilt when its inputs' content changes |
| `make signoff` | two chains side by side, each at its own thread counts: the base, then the ECO revision on it; the spare base, then the metal-only revision on it; for each layout the hand-off views, the whole `signoff run` of its configuration and the project's own checks (`make signoff-base` or `make signoff-spare` runs one chain) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | checks the Murphi models of the barrier protocol (outside CI) |
| `make image` | the picture of the routed GDS (`make image-place` for the placed database) |
| `make eco` | the barrier-rule ECO on the routed base database, into `build/eco` |
| `make eco-rtl`, `make test-eco` | the patched controller, and the ECO revision's bench, coverage and mutants |
| `make views`, `make views REV=eco` | hand-off views of a revision into `build/views/REV`; `make views-commit` copies LEF, Liberty and SDC to `views/REV` |
| `make spare` | the spare base (base floorplan, then the spare cells and the rest of the flow) into `build/spare`, at its own seven threads |
| `make metal-change-check` | the hand-derived metal-only change (`eco/metal`) against the patched RTL, by proof, with the spare pool's limits |
| `make metal-trial` | the metal-only change on the spare base's tree database, timed on placement estimates (`build/metal_trial`) |
| `make metal` | the metal-only revision on the spare base's routed database, into `build/metal`, with its before-and-after report |
| `make views REV=spare`, `make views REV=metal` | hand-off views of the release 1.1 pair |
| `make checks` | the project's own checks: scan shift simulation, four-state reset simulation, SLVT share, port register latency, link depth and outline (`BUILD=` names another layout) |
| `make own-check-faults` | each own check once more on an input with a fault built in, which it must fail |

Where `signoff` judges a target, the project has no check of its own. The own
checks cover the targets that it does not judge, and each was seen to fail on
a faulty input (`runs/own_checks.rst`).

`build/` may be a link to a folder elsewhere; every stage rebuilds from the
committed files.

## Tools

- `signoff`, the project's sign-off command; only its SIGNOFF PASS signs the block off.
- OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout,
  Python 3.11, GNU make.
- The ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`).
- rumur, from Debian's packages, for `make model` only.

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the cycle-exact reference model, the case generator, and the Murphi models |
| `tests/cases/` | generated cases, base and ECO revisions |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the Tcl flow by stage, its settings and helper scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `eco/` | the ECO revision of the barrier rule, as a patch, and its hand-derived metal-only form (`eco/metal`) |
| `views/` | committed LEF, Liberty and SDC of each revision (`base`, `eco`, `spare`, `metal`) |
| `doc/` | specification, interface, design review, test plan and integration notes |
| `runs/` | run records and report excerpts |
