# SPARE CELLS
# The spare base's cells for late changes. The pool is the barrier-rule change
# mapped on the base netlist, by type, with half as much again; its gates are
# in SLVT for the injection loop, its flops and the scan-enable buffer in the
# first flavour. The floor is one small cluster for each 400 um2 of rows.
SPARE_TIE = TIELOx1_ASAP7_75t_$(PRIMARY_TAG)
SPARE_POOL = SDFHx1_ASAP7_75t_L:24 BUFx8_ASAP7_75t_L:1 \
  INVx1_ASAP7_75t_SL:24 NAND2x1_ASAP7_75t_SL:60 NOR2x1_ASAP7_75t_SL:48 AND2x2_ASAP7_75t_SL:48 \
  OR2x2_ASAP7_75t_SL:36 AOI22x1_ASAP7_75t_SL:48 AO22x1_ASAP7_75t_SL:24 AO21x1_ASAP7_75t_SL:24 \
  AOI21x1_ASAP7_75t_SL:12 OAI21x1_ASAP7_75t_SL:12 AO32x1_ASAP7_75t_SL:24 NAND3x1_ASAP7_75t_SL:24 \
  AND3x1_ASAP7_75t_SL:12 AND4x1_ASAP7_75t_SL:12 OR4x1_ASAP7_75t_SL:6 BUFx2_ASAP7_75t_SL:12
SPARE_GATES_PER_TIE = 16
# In the spare base's first build (run S1) the controller's cells lay between
# 30 and 50 um, at the south end of the centre channel, while a pool spread up
# the whole channel left most spares 20 to 60 um away: the change's trial on it
# missed setup by 381.6 ps. The pool keeps to the channel's south end, in a
# band that also leaves the controller room to grow.
SPARE_POOL_BAND_UM = 34
SPARE_FLOPS_PER_TIE = 4
SPARE_FLOOR = SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
SPARE_FLOOR_AREA_UM2 = 400

# Closing stage (flow/close_rounds.py, flow/close_clock.tcl), in passes of
# clock edits, data repair and routing, each on the extraction of the pass
# before. A slow clock leaf's flops farther than CLOSE_LEAF_REACH_UM from its
# buffer get a buffer of their own. Leaves whose port registers are later
# than the mean register latency by more than CLOSE_PORT_LATE_PS at SS get a
# relay of two buffers from the net CLOSE_RELAY_LEVELS levels above their
# parent. Sign-off allows 50 ps either way; in run S2 the host input's
# registers were 62 to 77 ps late and the pipe links' 35 to 49 ps. On S2's
# placement parasitics, a relay from two levels up (the leaves' own depth)
# made the host input 13 to 24 ps earlier, from three levels up 27 to 56 ps.
CLOSE_PASSES        = 2
CLOSE_LEAF_REACH_UM = 10
CLOSE_PORT_LATE_PS  = 45
CLOSE_RELAY_LEVELS  = 3

# The last pass (flow/close_trim.py) adds relays at the leaves' own depth for
# registers later than TRIM_PORT_LATE_PS and gives the loads of a data net
# whose extracted slew passes SPLIT_SLEW_PCT of the limit a copy of their
# driver. Run S4 ended its two passes 50.7 ps late at most, with net1962's 12
# loads at 0.326 ns at FF. Its relays three levels up had put nine stubs on one
# level-2 net, which slowed that net's other leaves, so the last pass feeds
# its relays from level 3 instead.
TRIM_PORT_LATE_PS   = 46
TRIM_RELAY_LEVELS   = 2
SPLIT_SLEW_LIMIT_PS = 320
SPLIT_SLEW_PCT      = 80

# The spare base runs beside the base at a count of its own.
SPARE_BUILD ?= build/spare
SPARE_THREADS = 7

# A tuning pass (flow/close_tune.py, flow/close_tune.tcl) on the last pass's
# routed result. Run S4's sign-off missed port register skew at SS by 3.3 ps
# (pipe2_flit_data[51] 53.3 ps after the mean) and the static drop on VSS by
# 0.08 % (at delaybuf_10_clk, with five relays' first buffers within 7 um).
# On S4's extraction at SS, the SLVT flavour for the leaf buffers and relays
# of the registers later than 42 ps (49 buffers) brought the latest to
# 45.3 ps; a threshold of 38 ps (92 buffers) gave 45.5 ps, as the upper
# levels then dominate. With the five first buffers 16 um from the delay
# buffers, sign-off's drop analysis on S4's layout and power gave 2.96 %.
TUNE_PORT_LATE_PS  = 42
TUNE_ROOT_CLEAR_UM = 8
TUNE_ROOT_AWAY_UM  = 16
TUNE_PATH_SWAPS    = flow/metal_tune_swaps.txt
