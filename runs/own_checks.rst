Own checks: port latency, link depth, outline and faults
========================================================

The project's own checks were run on the flow build of commit 01b2a89 with
the three new ones added (``port-clock``, ``link-latency``, ``outline``): once
on the clock-tree database and the synthesis netlist while routing ran, and
once more on the final views. Every check passed on both. Each check was then
run on a copy of its input with one fault built in (``make
own-check-faults``), and each failed it.

Checks and inputs
-----------------

================ ======================================= ================== ====================
target           script                                  final views        before them
================ ======================================= ================== ====================
scan-sim         ``scan_shift_sim.py``                   ``6_final.v``      ``4_cts.odb``
four-state       ``four_state_sim.py``                   ``1_synth.v``      ``1_synth.v``
slvt             ``slvt_share.py``                       ``6_final.v``      ``4_cts.odb``
check-floorplan  ``check_floorplan.py``                  ``3_place.odb``    ``3_place.odb``
port-clock       ``port_clock.py``                       ``6_final.odb``    ``4_cts.odb``
link-latency     ``link_latency.py``                     ``6_final.v``      ``1_synth.v``
outline          ``check_floorplan.py --only outline``   ``6_final.odb``    ``4_cts.odb``
================ ======================================= ================== ====================

``make checks`` ran the first three and the new three, one after the other,
and took 3 min 17 s on the tree inputs and 3 min 40 s on the final views, of
which the scan shift simulation was 149 s and 127 s. The ``check-floorplan``
target rechecks the flow's stage stamps, so its script was run directly on
``3_place.odb`` with the target's arguments, and all 16 of its checks passed.

Port register latency
---------------------

``port-clock`` loads the SS and FF libraries of the flavours in the flow
configuration through the flow's own setup, reads the func constraints and
propagates both clocks. On the final database it extracts the routing with
the platform's ``rcx_patterns.rules``. On the tree database it estimates the
wires from the placement. It took 61 to 73 s with extraction and 28 s with
the estimate. Latencies are in ps.

Final views, extracted (``6_final.odb``):

======== ========= ====== ======= ======= ======= ========
group    registers corner min     max     mean    spread
======== ========= ====== ======= ======= ======= ========
pipe0    133       SS     392.6   406.2   402.7   13.6
pipe0    133       FF     228.8   241.5   236.3   12.6
pipe1    133       SS     387.8   397.3   392.0   9.6
pipe1    133       FF     225.6   231.4   228.4   5.8
pipe2    133       SS     392.1   413.2   402.6   21.1
pipe2    133       FF     227.9   244.2   235.8   16.3
pipe3    133       SS     387.7   396.9   392.5   9.2
pipe3    133       FF     224.3   234.2   229.8   9.8
s_axis   131       SS     405.8   417.2   413.2   11.4
s_axis   131       FF     239.5   245.2   242.9   5.7
m_axis   91        SS     381.7   418.3   387.2   36.6
m_axis   91        FF     231.3   245.8   234.4   14.5
apb      81        SS     152.9   156.2   154.5   3.2
apb      81        FF     89.0    92.1    90.5    3.2
======== ========= ====== ======= ======= ======= ========

After the tree, estimated (``4_cts.odb``):

======== ========= ====== ======= ======= ======= ========
group    registers corner min     max     mean    spread
======== ========= ====== ======= ======= ======= ========
pipe0    133       SS     429.3   450.6   433.0   21.3
pipe0    133       FF     252.5   271.6   256.1   19.1
pipe1    133       SS     425.9   431.0   428.1   5.1
pipe1    133       FF     250.5   253.5   251.9   3.0
pipe2    133       SS     430.1   449.5   440.0   19.5
pipe2    133       FF     253.0   267.4   260.0   14.4
pipe3    133       SS     427.2   435.8   431.3   8.6
pipe3    133       FF     249.8   259.1   254.8   9.3
s_axis   131       SS     437.5   452.9   449.0   15.4
s_axis   131       FF     260.8   269.5   267.0   8.8
m_axis   91        SS     434.2   453.3   436.8   19.2
m_axis   91        FF     262.2   270.1   268.4   7.9
apb      81        SS     171.8   174.6   173.4   2.8
apb      81        FF     97.3    100.6   99.5    3.3
======== ========= ====== ======= ======= ======= ========

Every ``clk`` port register lies inside the 350 to 550 ps window at SS, and
the largest spread is 36.6 ps (``m_axis`` at SS, final views), against 60 ps.
Each pipe group holds its gap, acknowledge and flit registers (1 + 1 + 2 +
1 + 128). The ``m_axis`` group also holds the completion's head index and
count flops, which ``m_axis_tready`` reaches through logic.

At SS the extracted means of the ``clk`` groups are 30 to 50 ps below the
estimate after the tree, and that of ``apb`` is 19 ps below it.

Link depth
----------

The RTL gives a depth of three from ``pipeN_gap`` to the flit pins: ``gap_q``,
then ``sel_q`` after the controller's choice, then the ``pipe_flit_valid``
and ``pipe_flit_data`` port registers. This agrees with the latency of
exactly three cycles under Pipe link in the cfgseq interface.
``link-latency`` found the same in both netlists:

============== ========== ====================== ======================= ===========================
netlist        cells      ``pipeN_flit_valid``   ``pipeN_flit_data``     port-to-port paths
============== ========== ====================== ======================= ===========================
``1_synth.v``  43,425     3 in each pipe         3 for all 128 bits      none from 216 input bits
``6_final.v``  544,249    3 in each pipe         3 for all 128 bits      none from 216 input bits
============== ========== ====================== ======================= ===========================

The final netlist's count includes 494,604 fillers. Scan inputs, clock-gate
enables and asynchronous clears are not followed, so the scan chains give no
shorter path.

Faults
------

``make own-check-faults`` builds each bad input under ``$(CHECKS_DIR)/faults``
and runs the check's script on it. A fault counts as caught only with exit
status 1 and a FAIL line, so a crash on the bad input would be a miss. The run
on the final views caught all eight faults in 2 min 27 s, and an earlier run
on the tree inputs caught the same eight. The excerpts below are from the
final-view run.

scan-sim
~~~~~~~~

Bad input: ``6_final.v`` with the scan input of
``u_prefetch1.entry_data[1420]$_DFF_P_`` left open (``scan_cut.v``).

::

    python3 scripts/scan_shift_sim.py $(CHECKS_DIR)/faults/scan_cut.v --chains build/flow/reports/scan_chains.txt --work $(CHECKS_DIR)/faults/scan_shift
    FAIL chain structure: 15 of 16 chains run from scan_in to scan_out, lengths [949, 949, 948, 936, 948, 949, 948, 949, 948, 949, 948, 949, 948, 949, 948, 737]
        SI of u_prefetch1.entry_data[1420]$_DFF_P_ comes from none None
    FAIL scan flops in the chains: 14952 of 14965 scan flops in a chain
    FAIL shift simulation: not run, because not every chain runs from scan_in to scan_out

Good input ``6_final.v``: all eight checks pass, 16 chains of 949, 948 and
737 flops, 4,315 bits compared after 1,205 shift cycles.

four-state
~~~~~~~~~~

Bad input: ``1_synth.v`` with the asynchronous clears of ``u_rst_core.s1`` and
``s2`` tied high, so that the core reset never asserts (``reset_dropped.v``).

::

    python3 scripts/four_state_sim.py $(CHECKS_DIR)/faults/reset_dropped.v --work $(CHECKS_DIR)/faults/four_state
    FAIL no X or Z on the control outputs: from clk cycle 8 and pclk cycle 5 to clk cycle 359
        s_axis_tready is x in clk cycle 8
    FAIL reset values: every control output low in reset, s_axis_tready high from clk cycle none (expected 21), the rest low, apb_prdata 0

Good input ``1_synth.v``: both checks pass, ``s_axis_tready`` rises in clk
cycle 21 as expected.

slvt
~~~~

Bad input: ``6_final.v`` with every RVT cell renamed to its SLVT twin
(``slvt_renamed.v``).

::

    python3 scripts/slvt_share.py $(CHECKS_DIR)/faults/slvt_renamed.v
    FAIL SLVT share 55.5% is over 25%

Good input ``6_final.v``: 488 SLVT of 49,635 standard cells (1.0%), pass.

check-floorplan
~~~~~~~~~~~~~~~

Bad input: ``3_place.odb`` with ``u_staging0.u_fifo.u_bank1.u_ram`` moved
5.4 um west (``sram_moved.odb``).

::

    python3 scripts/check_floorplan.py --db $(CHECKS_DIR)/faults/sram_moved.odb --config flow/config.mk
    FAIL SRAM channels: pin channels 15.25, 9.85, 15.25, 15.25, 15.25 um, centre 15.25 um
    FAIL SRAM keep-outs: 1857 cells, first ['load_slew3032 at u_staging0.u_fifo.u_bank1.u_ram', 'load_slew2908 at u_staging0.u_fifo.u_bank1.u_ram', 'load_slew2907 at u_staging0.u_fifo.u_bank1.u_ram']
    FAIL pin sides: 15 wrong, first ['pipe0_ack_slot[0] outside its staging pair', 'pipe0_ack_slot[1] outside its staging pair', 'pipe0_ack_valid outside its staging pair', 'pipe0_flit_data[118] outside its staging pair']

Good input ``3_place.odb``: all 16 checks pass.

port-clock
~~~~~~~~~~

Bad input: ``6_final.odb`` with three ``HB4xp67_ASAP7_75t_L`` in front of the
clock pin of ``pipe0_flit_valid$_SDFF_PP0_`` (``clock_delayed.odb``).

::

    python3 scripts/port_clock.py $(CHECKS_DIR)/faults/clock_delayed.odb --work $(CHECKS_DIR)/faults/port_clock
    FAIL pipe0 slow: 133 registers on clk, 392.6 to 572.5 ps, mean 404.0, spread 179.9 ps (window 350 to 550 ps, spread at most 60)
        spread 179.9 ps over 60 ps, earliest u_injector0.gap_q$_SDFF_PP0_, latest pipe0_flit_valid$_SDFF_PP0_
    FAIL pipe0 fast: 133 registers on clk, 228.8 to 329.7 ps, mean 237.0, spread 100.8 ps (spread at most 60)

Good input ``6_final.odb``: all 14 group and corner checks pass, as in the
table above.

link-latency
~~~~~~~~~~~~

Two bad inputs, both from ``6_final.v``: a flop and an inverter between
``pipe2_gap`` and its load (``extra_stage.v``), and ``pipe1_flit_valid``
gated by ``pipe1_ack_valid`` through an AND2 (``feedthrough.v``).

::

    python3 scripts/link_latency.py $(CHECKS_DIR)/faults/extra_stage.v
    FAIL pipe 2 link depth: pipe2_gap to pipe2_flit_valid through 4 registers, to 128 of 128 data bits through 4 (exactly 3 wanted)
        pipe2_flit_valid at depth 4

    python3 scripts/link_latency.py $(CHECKS_DIR)/faults/feedthrough.v
    FAIL no combinational path between ports: 1 port-to-port paths
        pipe1_ack_valid to pipe1_flit_valid

Good input ``6_final.v``: all five checks pass, as in the table above.

outline
~~~~~~~

Bad input: ``6_final.odb`` with the top of the core lowered by 10.8 um and the
die unchanged (``core_cut.odb``).

::

    python3 scripts/check_floorplan.py --db $(CHECKS_DIR)/faults/core_cut.odb --config flow/config.mk --only outline
    FAIL die: die 284.688 x 144.720 um, core inset 2.160, 2.160, 2.160, 12.960 um (west, south, east, north), 2.16 um wanted
    FAIL core aspect: core 280.368 x 129.600 um, height over width 0.4622, -10.584 um above 0.5 of the width (0 to 2.16 wanted)

Good input ``6_final.odb``: die 284.688 x 144.720 um, core 280.368 x
140.400 um with a 2.16 um inset on every side, and 275.200 um needed for the
SRAM row, pass.

On the spare base
~~~~~~~~~~~~~~~~~

``make own-check-faults BUILD=build/spare`` on run S6's build (the spare
base's synthesis netlist, placement, final netlist, final database and chain
report) caught all eight faults in 2 min 56 s (``s6/own_check_faults.txt``).
It was not run on the metal-only revision's build, which has no placement
database of its own.

Not covered
-----------

- The ``check-floorplan`` target itself was not run through make, as its
  prerequisite rechecks the flow's stage stamps and could rebuild placement.
- Extraction uses the platform's one rule set for both corners.
- The fault runs used the base revision's tree database and final
  views, and the spare base's final views; no other build was checked.
