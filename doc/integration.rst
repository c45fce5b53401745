cfgseq integration notes
========================

``cfgseq`` is closed flat in ASAP7 as one hard block with a die of
284.688 x 144.720 um, ten ``fakeram_256x128`` SRAMs inside and a supply grid
up to M9. A top places it as a macro and times it by its Liberty abstract. The
behaviour at the ports is given in the *cfgseq interface* notes and the cycle
rules in the *cfgseq block specification*. These notes cover what the top
needs beyond them.

Views
-----

``make views`` writes the views of the base revision into ``build/views/base``,
from the final database, netlist and GDS of the flow build. ``make views
REV=eco`` writes those of the ECO revision into ``build/views/eco``, from the
ECO build in ``build/eco``. Neither target runs the flow, so the final stage of
the revision must be built first. Each view is rebuilt only when the content
of its inputs changes.

=========================== ==================================================
file                        content
=========================== ==================================================
``cfgseq.gds``              the final GDS
``cfgseq.v``                the final netlist, without tap cells
``cfgseq.lef``              abstract with the signal pins, the supply pins on
                            M9 and an obstruction over the whole outline
``cfgseq_SS.lib``,          timing abstract of the func mode at each corner,
``cfgseq_TT.lib``,          library ``cfgseq_SS`` (and so on), cell ``cfgseq``
``cfgseq_FF.lib``
``cfgseq_SS.spef``,         parasitics of the final layout at each corner
``cfgseq_TT.spef``,
``cfgseq_FF.spef``
``cfgseq_func.sdc``,        the constraints of each mode as the timer reads
``cfgseq_shift.sdc``        them on the final layout
=========================== ==================================================

The corners take the kit's NLDM libraries of the three flavours in the flow
(LVT, RVT and SLVT) at SS, TT and FF. The SRAM has a typical view only, and
that view serves all three corners.

``make views-commit`` copies the LEF, the three Liberty files and the two SDC
files to ``views/base`` (or ``views/eco``), which are committed from the
signed-off run. Sign-off compares each committed file with the one that
``make views`` has just built: the Liberty files to 1% (or 0.5 ps) and the
others word for word. Dates and the folder names of the machine are therefore
stripped from every view, so two builds of one database give equal files.

The pin, clock and scan tables below are generated from the base revision's
final database, its views and the flow's chain report by ``make
integration-tables``, which takes ``RUN=`` to name the run in each table.
``make check-integration-tables`` compares them with their sources.

Timing abstracts
~~~~~~~~~~~~~~~~

The abstracts are written by ``write_timing_model`` on the extracted final
layout, with the clocks propagated through the built tree. Two traps of the
tool decide how:

- Each corner is written in an OpenROAD session of its own, with only that
  corner's libraries and SPEF loaded. With several corners loaded, every
  abstract gets the slow corner's clock-to-output, which would hide hold
  misses at the top.
- The constraints are the func SDC without its ``set_driving_cell``. The tool
  counts the input driver into every arc (about 25 ps on ASAP7), which would
  make the top read hold better than it is.

The tool sets the port delays, port loads and derates aside while it writes,
so the arcs carry none of them and the top applies its own. In func mode
``scan_en`` and ``scan_mode`` are held at 0, so these two ports have no arcs.
The scan inputs and outputs keep theirs, because the scan input checks of the
flops do not depend on the enable. ``m_axis_tdata[46:0]`` are tied low and have
no arcs. ``rst_n`` and ``presetn`` have recovery arcs (written as
``setup_rising``) to both clocks and no removal arc, as their hold check is
cut in the constraints. ``VDD`` and ``VSS`` appear as input pins without arcs.
They are joined only in the layout.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SPEF is extracted in its own session with the platform's
``rcx_patterns.rules`` and the flow's via resistances. The kit has one set of
rules, so the three files hold the same values.

The mode SDC files are written by ``write_sdc`` after the mode's constraints
are read on the final layout with all three corners loaded. Every port budget
then names, as its ``-reference_pin``, the register clock pin nearest the mean
clock arrival at all three corners. The files run without the sign-off helper
script. They name internal pins, so they serve the timing of the block alone
and not that of a top.

Pins
----

Every signal pin stands on the die edge and is centred on a track. Pins on the
north and south edges are on M5 and those on the west and east edges on M4.
Each is 0.024 um wide along the edge and reaches 0.084 um into the block. The
first and last positions are the pin centres along the edge, in um from the
die's lower left corner. North and south run from west to east, and west and
east from the top down.

.. generated: pins

Generated by ``scripts/integration_tables.py`` from the final database of run R9. Do not edit by hand.

===== ===== ============================= ===== ========== ========= ==========
edge  layer pins, in order along the edge count first (um) last (um) pitch (um)
===== ===== ============================= ===== ========== ========= ==========
north M5    ``pipe0_flit_data[0:127]``    128   62.412     108.876   0.366
north M5    ``pipe0_flit_valid``          1     109.260    109.260
north M5    ``pipe0_gap``                 1     109.596    109.596
north M5    ``pipe0_ack_valid``           1     109.980    109.980
north M5    ``pipe0_ack_slot[0:1]``       2     110.364    110.700   0.336
north M5    ``pipe1_ack_slot[1:0]``       2     175.164    175.500   0.336
north M5    ``pipe1_ack_valid``           1     175.884    175.884
north M5    ``pipe1_gap``                 1     176.220    176.220
north M5    ``pipe1_flit_valid``          1     176.604    176.604
north M5    ``pipe1_flit_data[127:0]``    128   176.988    223.452   0.366
south M5    ``pipe2_flit_data[0:127]``    128   111.228    157.692   0.366
south M5    ``pipe2_flit_valid``          1     158.076    158.076
south M5    ``pipe2_gap``                 1     158.412    158.412
south M5    ``pipe2_ack_valid``           1     158.796    158.796
south M5    ``pipe2_ack_slot[0:1]``       2     159.180    159.516   0.336
south M5    ``pipe3_ack_slot[1:0]``       2     223.980    224.316   0.336
south M5    ``pipe3_ack_valid``           1     224.700    224.700
south M5    ``pipe3_gap``                 1     225.036    225.036
south M5    ``pipe3_flit_valid``          1     225.420    225.420
south M5    ``pipe3_flit_data[127:0]``    128   225.804    272.268   0.366
west  M4    ``pclk``                      1     140.364    140.364
west  M4    ``presetn``                   1     139.980    139.980
west  M4    ``apb_psel``                  1     139.596    139.596
west  M4    ``apb_penable``               1     139.164    139.164
west  M4    ``apb_pwrite``                1     138.780    138.780
west  M4    ``apb_paddr[0:11]``           12    138.396    134.076   0.393
west  M4    ``apb_pwdata[0:31]``          32    133.692    121.500   0.393
west  M4    ``apb_prdata[0:31]``          32    121.116    108.924   0.393
west  M4    ``apb_pready``                1     108.540    108.540
west  M4    ``apb_pslverr``               1     108.108    108.108
west  M4    ``s_axis_tvalid``             1     107.724    107.724
west  M4    ``s_axis_tready``             1     107.340    107.340
west  M4    ``s_axis_tlast``              1     106.956    106.956
west  M4    ``s_axis_tdata[0:127]``       128   106.572    56.652    0.393
west  M4    ``clk``                       1     56.220     56.220
west  M4    ``rst_n``                     1     55.836     55.836
west  M4    ``m_axis_tready``             1     55.452     55.452
west  M4    ``m_axis_tvalid``             1     55.068     55.068
west  M4    ``m_axis_tlast``              1     54.684     54.684
west  M4    ``m_axis_tdata[0:127]``       128   54.300     4.380     0.393
east  M4    ``scan_in[15]``               1     139.500    139.500
east  M4    ``scan_out[15]``              1     137.340    137.340
east  M4    ``scan_mode``                 1     135.228    135.228
east  M4    ``scan_en``                   1     133.116    133.116
east  M4    ``scan_in[0]``                1     129.900    129.900
east  M4    ``scan_out[0]``               1     125.628    125.628
east  M4    ``scan_in[1]``                1     121.356    121.356
east  M4    ``scan_out[1]``               1     117.132    117.132
east  M4    ``scan_in[2]``                1     112.860    112.860
east  M4    ``scan_out[2]``               1     108.588    108.588
east  M4    ``scan_in[3]``                1     104.316    104.316
east  M4    ``scan_out[3]``               1     100.044    100.044
east  M4    ``scan_in[4]``                1     95.820     95.820
east  M4    ``scan_out[4]``               1     91.548     91.548
east  M4    ``scan_in[5]``                1     87.276     87.276
east  M4    ``scan_out[5]``               1     83.004     83.004
east  M4    ``scan_in[6]``                1     78.732     78.732
east  M4    ``scan_out[6]``               1     74.508     74.508
east  M4    ``scan_in[7]``                1     70.236     70.236
east  M4    ``scan_out[7]``               1     65.964     65.964
east  M4    ``scan_in[8]``                1     61.692     61.692
east  M4    ``scan_out[8]``               1     57.420     57.420
east  M4    ``scan_in[9]``                1     53.196     53.196
east  M4    ``scan_out[9]``               1     48.924     48.924
east  M4    ``scan_in[10]``               1     44.652     44.652
east  M4    ``scan_out[10]``              1     40.380     40.380
east  M4    ``scan_in[11]``               1     36.108     36.108
east  M4    ``scan_out[11]``              1     31.884     31.884
east  M4    ``scan_in[12]``               1     27.612     27.612
east  M4    ``scan_out[12]``              1     23.340     23.340
east  M4    ``scan_in[13]``               1     19.068     19.068
east  M4    ``scan_out[13]``              1     14.796     14.796
east  M4    ``scan_in[14]``               1     10.572     10.572
east  M4    ``scan_out[14]``              1     6.300      6.300
===== ===== ============================= ===== ========== ========= ==========

======= ===== ====== ========== ========== ==================== ================
supply  layer straps width (um) pitch (um) first left edge (um) y (um)
======= ===== ====== ========== ========== ==================== ================
``VDD`` M9    13     1.600      21.600     8.360                2.151 to 142.569
``VSS`` M9    13     1.600      21.600     6.360                2.151 to 142.569
======= ===== ====== ========== ========== ==================== ================

.. end generated: pins

Clocks and insertion delay
--------------------------

``clk`` and ``pclk`` enter on the west edge, each into its own register tree.
The table gives the clock arrival at the block's registers, counted from the
clock pin, at the rising edge. The earliest and latest are the abstract's
``min_clock_tree_path`` and ``max_clock_tree_path``. The mean is the mean
register latency from which the port budgets count (the sign-off helper's
``mean_clock_arrival``).

.. generated: clocks

Generated by ``scripts/integration_tables.py`` from the timing abstracts and their clock reports of run R9. Do not edit by hand.

======== ====== ============= ========= ===========
port     corner earliest (ps) mean (ps) latest (ps)
======== ====== ============= ========= ===========
``clk``  SS     213.3         305.7     356.4
``clk``  TT     162.0         233.7     269.0
``clk``  FF     132.0         192.3     221.4
``pclk`` SS     122.6         143.2     160.9
``pclk`` TT     92.0          107.5     122.2
``pclk`` FF     74.6          87.5      101.0
======== ====== ============= ========= ===========

.. end generated: clocks

The abstracts already carry this delay in every port arc, so a top that times
the block by them sets no latency for the block. The neighbouring registers
must be clocked at the top's arrival at the pin plus the mean, because the
budgets below assume it. The window and spread of the port registers are set
in the *cfgseq block specification*, section Port registers.

Port budgets
------------

A budget is the external delay that the block allows, counted from the mean
clock arrival at its port registers. An input may arrive that late after the
edge, and an output is valid that long before the next edge. Every minimum
external delay is 0. The constraints drive every input with
``BUFx2_ASAP7_75t_L`` and load every output with 10 fF, and sign-off holds the
constraints to the same budgets.

=========================== ====== ======== ============ =============
ports                       dir    clock    func (ns)    shift (ns)
=========================== ====== ======== ============ =============
``pipeN_gap``               in     ``clk``  0.45         0.45
``pipeN_flit_*``            out    ``clk``  0.45         0.45
``pipeN_ack_*``             in     ``clk``  0.5          0.5
``s_axis_*``, ``m_axis_*``  in/out ``clk``  0.4          0.4
``apb_*``                   in/out ``pclk`` 4.0          4.0
``scan_in[14:0]``,          in/out ``clk``  0.4          4.0
``scan_out[14:0]``
``scan_in[15]``,            in/out ``pclk`` 4.0          4.0
``scan_out[15]``
=========================== ====== ======== ============ =============

The clock periods are 1.0 ns for ``clk`` and 10 ns for ``pclk`` in func mode,
and 10 ns for both in shift mode. The resets have no budget. They are bounded
by a maximum delay of 1 ns in func mode and 10 ns in shift mode, without a hold
check. The paths between ``clk`` and ``pclk`` are bounded the same way, to 1 ns
in both modes.

Reset sequence
--------------

Both resets are asserted asynchronously and released through synchronizers,
two flops that clear on the pin and two plain flops behind them. Counted in
edges of the destination clock, the synchronized reset rises on the second
edge after the pin falls and falls on the fourth edge after it rises. A pulse
of any width gives at least two cycles of reset. With ``scan_mode`` high the
pins act directly. In func mode, both clocks must run at their rated periods
whenever ``rst_n`` or ``presetn`` is low and for four cycles of each clock
after it rises, also when APB is unused.

The two resets are independent, and either may be asserted alone (the
*cfgseq block specification*, section Reset of one domain alone). The
testbench starts with both clocks running, ``rst_n`` low for the first 16
``clk`` cycles and ``presetn`` low for the first 60.

A core reset (``rst_n``) asks the following of the neighbours:

- The DMA engine abandons the batch that it is sending when ``rst_n`` falls
  (it drops ``s_axis_tvalid`` in that cycle), and the first flit after the
  reset starts a new batch. Flits transferred in the cycle in which ``rst_n``
  falls and the next one are discarded. ``s_axis_tready`` rises again in the
  second cycle after the synchronized reset ends.
- The completion sink accepts that ``m_axis_tvalid`` is withdrawn without a
  transfer.
- For 256 cycles after the reset ends, no item goes to a pipe and every
  acknowledge is dropped as stray. Each pipe must bring every acknowledge of
  a token received before the reset to its pins within that time, and it then
  receives an abort token in its first gap.
- The host keeps each batch until it receives the completion of a batch, this
  one or a later one, that ends in a barrier of mask 1111 (in the base
  revision, any barrier). After a core reset it sends again, in order and
  whole, every batch after the last such completion.

An APB reset (``presetn``) clears the APB registers and the crossing FIFO, and
the APB master abandons a transfer in progress. The core keeps running. The
cycle-by-cycle rules are in the *cfgseq interface* notes, sections Resets and
Integration requirements.

Supply and routing blockage
---------------------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run north
to south across the core. The grid below them reaches from M9 down to rails on
M1 and M2 under every row, as the *cfgseq block specification* gives it under
Power grid. The table of pins above lists the straps.

The LEF abstract obstructs M1 to M9 over the whole outline, and the Vt implant
layers too. The top therefore routes nothing across the block, reaches the
signal pins from outside the edge, and joins the supplies on M9 only, by
straps of its own that meet the block's. Sign-off analyses the block's static
drop with every M9 strap fed along its length, so the top must join every
strap.

Scan
----

The block has 16 scan chains of SDFH flops, stitched by location in the flow.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, and each runs between
``scan_in[N]`` and ``scan_out[N]``, which share one band of the east edge.
Shift mode holds ``scan_mode`` and ``scan_en`` at 1 with both clocks at
10 ns, and in functional operation both must be held at 0. The tester drives
and samples the scan ports within 40% of the shift period (4 ns).

.. generated: chains

Generated by ``scripts/integration_tables.py`` from the flow's chain report of run R9. Do not edit by hand.

===== ======== ===== =============== ================
chain clock    flops in              out
===== ======== ===== =============== ================
0     ``clk``  949   ``scan_in[0]``  ``scan_out[0]``
1     ``clk``  949   ``scan_in[1]``  ``scan_out[1]``
2     ``clk``  948   ``scan_in[2]``  ``scan_out[2]``
3     ``clk``  949   ``scan_in[3]``  ``scan_out[3]``
4     ``clk``  948   ``scan_in[4]``  ``scan_out[4]``
5     ``clk``  949   ``scan_in[5]``  ``scan_out[5]``
6     ``clk``  948   ``scan_in[6]``  ``scan_out[6]``
7     ``clk``  949   ``scan_in[7]``  ``scan_out[7]``
8     ``clk``  948   ``scan_in[8]``  ``scan_out[8]``
9     ``clk``  949   ``scan_in[9]``  ``scan_out[9]``
10    ``clk``  948   ``scan_in[10]`` ``scan_out[10]``
11    ``clk``  949   ``scan_in[11]`` ``scan_out[11]``
12    ``clk``  948   ``scan_in[12]`` ``scan_out[12]``
13    ``clk``  949   ``scan_in[13]`` ``scan_out[13]``
14    ``clk``  948   ``scan_in[14]`` ``scan_out[14]``
15    ``pclk`` 737   ``scan_in[15]`` ``scan_out[15]``
===== ======== ===== =============== ================

.. end generated: chains

The SDFH flop has only the inverted output, which feeds the next scan input,
so a chain inverts at every flop. Patterns must account for it. The eight
flops of the reset synchronizers that clear asynchronously are not in any
chain. The tester changes the reset pins only while both clocks are stopped.

Revisions
---------

The base and ECO revisions have the same ports and the same cell name,
``cfgseq``. In the ECO revision a barrier waits only for the pipes named in its
mask, where in the base revision it waits for all four. The ECO is made on the
routed base database and keeps its outline, ports and pins, to which the ECO's
sign-off holds it. A top selects the revision by the views it reads, from
``views/base`` or ``views/eco`` with the GDS and netlist of the same build, and
changes nothing else.

Spare base and metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds a second pair. The spare base (``cfgseq_spare``) is the base
revision with 957 spare cells: a pool of 451 gates and flops beside the
injection controller at the south end of the centre channel and 59 small
clusters over the rest of the rows (*cfgseq block specification*, Spare
cells). The metal-only revision (``cfgseq_metal``) puts the barrier rule on
the spare base by reconnecting pins of base and spare cells and routing the
changed nets again. Its views come from ``make views REV=spare`` and ``make
views REV=metal`` into ``build/views/spare`` and ``build/views/metal``, and the
LEF, Liberty and SDC files are committed under ``views/spare`` and
``views/metal``.

- The spare base shares the base's netlist, floorplan, pin placement and
  supply grid, so both pairs have the same ports, pins, pin order, outline
  and supply straps. The committed LEF abstracts of the base and the spare
  base (run S6, as S2's to S4's before it) are equal byte for byte. The
  Liberty abstracts differ in their timing. The committed views of the spare
  base are S6's, and the metal-only revision's (``views/metal``) are run
  M5's, made on S6.
- The metal-only revision keeps every cell of the spare base in its place,
  fill included, with the same master, and its stage stops if one moves or
  changes. It routes signals on M2 to M7 (the flow's routing layers), with
  the via stacks down to the cells' M1 pins. KLayout's XOR of the two GDS
  files (S6 against M5, ``runs/m5/gds_xor.txt``) finds differences on M1 to
  M7 and V1 to V6 only. On M1 they are the top cell's own wiring, where via
  stacks land on the cells' pins (the final DEF's M1 wire segments go from
  152,036 to 152,254); the cells' layouts are unchanged. No layer below M1
  (V0, LISD, LIG, gate, fin, active, wells) and no layer above M7 differs,
  so the revision needs new masks for M1 to M7 and V1 to V6. Sign-off's
  frozen check with ``base_layers`` is the check of record.
- Release 1.1 names the spare pair for tapeout (README, Release): both of
  its layouts pass sign-off and their release runs (runs S6 and M5), and
  ``make signoff`` from a clean checkout rebuilt them exactly (run C1). Its
  base masks can be made before the pipe owners confirm the barrier rule,
  and the rule then needs only new masks for M1 to M7 and V1 to V6. The
  1.0 pair stays signed off as the fallback: the all-layer ECO revision
  needs every mask again.

Open items
----------

The base revision is run R9 (``runs/r9_closure.rst``), signed off with
SIGNOFF PASS, and a build from a clean checkout (run R10) gave the same
layout byte for byte; the tables above are generated from its final build,
and its LEF, Liberty and SDC views are committed under ``views/base`` and
compared with a fresh build by sign-off. What it leaves open:

- The ECO revision is signed off: the ECO made on R9's layout by the
  committed flow (run R9g, ``runs/r9g_eco.rst``) gives SIGNOFF PASS of its
  configuration, with setup +5.9 ps at SS and all 300 cells of the ECO's
  budget used. Its views are committed under ``views/eco`` and compared
  with a fresh build by sign-off. Release 1.0 hands over both revisions
  (README, Release).
- The LEF abstracts of the two revisions were built from their final
  databases; they were not compared with each other by a check of the
  project.
- The timing abstracts cover the func mode only. A top that times shift mode
  through the block has no abstract for it.
