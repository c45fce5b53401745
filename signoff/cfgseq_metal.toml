include = ["signoff/cfgseq.limits.toml", "signoff/cfgseq.common.toml"]
design = "design_eco.json"

[vars]
flow = "build/metal"
base = "build/spare"

# The resynthesized netlist of the patched RTL, and the metal-only change on
# the spare base's routed database.
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# FROZEN LAYOUT
# Everything below the first via layer stays: no cell is added, removed,
# moved or resized, fill included. The exceptions are the spare scan flops
# that become the slot mask registers and join the controller's clock leaves;
# the list is written by scripts/frozen_except.py --metal from the binding of
# run M5 (build/metal5_work/flop_names.txt).
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = [
  # holds u_inject_ctrl.mask[0], a new sink of the controller's clock leaf
  "spare_pool_9_0_SDFHx1",
  # holds u_inject_ctrl.mask[10], a new sink of the controller's clock leaf
  "spare_pool_19_1_SDFHx1",
  # holds u_inject_ctrl.mask[11], a new sink of the controller's clock leaf
  "spare_pool_0_2_SDFHx1",
  # holds u_inject_ctrl.mask[12], a new sink of the controller's clock leaf
  "spare_pool_24_2_SDFHx1",
  # holds u_inject_ctrl.mask[13], a new sink of the controller's clock leaf
  "spare_pool_0_3_SDFHx1",
  # holds u_inject_ctrl.mask[14], a new sink of the controller's clock leaf
  "spare_pool_24_3_SDFHx1",
  # holds u_inject_ctrl.mask[15], a new sink of the controller's clock leaf
  "spare_pool_24_1_SDFHx1",
  # holds u_inject_ctrl.mask[1], a new sink of the controller's clock leaf
  "spare_pool_14_2_SDFHx1",
  # holds u_inject_ctrl.mask[2], a new sink of the controller's clock leaf
  "spare_pool_14_3_SDFHx1",
  # holds u_inject_ctrl.mask[3], a new sink of the controller's clock leaf
  "spare_pool_4_2_SDFHx1",
  # holds u_inject_ctrl.mask[4], a new sink of the controller's clock leaf
  "spare_pool_4_3_SDFHx1",
  # holds u_inject_ctrl.mask[5], a new sink of the controller's clock leaf
  "spare_pool_14_1_SDFHx1",
  # holds u_inject_ctrl.mask[6], a new sink of the controller's clock leaf
  "spare_pool_14_0_SDFHx1",
  # holds u_inject_ctrl.mask[7], a new sink of the controller's clock leaf
  "spare_pool_9_1_SDFHx1",
  # holds u_inject_ctrl.mask[8], a new sink of the controller's clock leaf
  "spare_pool_4_1_SDFHx1",
  # holds u_inject_ctrl.mask[9], a new sink of the controller's clock leaf
  "spare_pool_19_0_SDFHx1",
]
reason = "the metal-only change joins the sixteen spare scan flops that hold the slot masks to the controller's clock leaf nets"

# METAL ONLY
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/metal/*.lef"
built = "build/views/metal/*.lef"

[[rebuilt]]
committed = "views/metal/*.lib"
built = "build/views/metal/*.lib"

[[rebuilt]]
committed = "views/metal/*.sdc"
built = "build/views/metal/*.sdc"
