include = ["signoff/cfgseq.limits.toml", "signoff/cfgseq.common.toml"]
design = "design_eco.json"

[vars]
flow = "build/eco"
base = "build/flow"

# The resynthesized netlist of the patched RTL, and the layout ECO on the
# routed base database.
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# FROZEN LAYOUT
# The exceptions are the ECO layout's own: the mask flops that it adds to the
# clock tree, and the placed cells that it moves (legalizing its new and
# resized cells) or removes (gates of the controller that the patch replaces).
# Written by scripts/frozen_except.py from the ECO stage's list of changed
# cells (build/eco/reports/eco_cells.txt) of the run that the README names.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # added register: 16
  "u_inject_ctrl.mask[0]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[10]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[11]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[12]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[13]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[14]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[15]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[1]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[2]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[3]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[4]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[5]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[6]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[7]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[8]$_SDFFE_PP0P_",
  "u_inject_ctrl.mask[9]$_SDFFE_PP0P_",
  # moved: 32
  "_60459_",
  "_60463_",
  "u_inject_ctrl._1153_",
  "u_inject_ctrl._1154_",
  "u_inject_ctrl._1158_",
  "u_inject_ctrl._1162_",
  "u_inject_ctrl._1169_",
  "u_inject_ctrl._1174_",
  "u_inject_ctrl._1175_",
  "u_inject_ctrl._1188_",
  "u_inject_ctrl._1205_",
  "u_inject_ctrl._1225_",
  "u_inject_ctrl._1226_",
  "u_inject_ctrl._1245_",
  "u_inject_ctrl._1250_",
  "u_inject_ctrl._1251_",
  "u_inject_ctrl._1272_",
  "u_inject_ctrl._1339_",
  "u_inject_ctrl._1345_",
  "u_inject_ctrl._1368_",
  "u_inject_ctrl._1705_",
  "u_inject_ctrl._1709_",
  "u_inject_ctrl._1715_",
  "u_inject_ctrl._1719_",
  "u_inject_ctrl._1734_",
  "u_inject_ctrl._1748_",
  "u_inject_ctrl._1790_",
  "u_inject_ctrl._1807_",
  "u_inject_ctrl._1936_",
  "u_inject_ctrl._1991_",
  "u_inject_ctrl._2066_",
  "u_inject_ctrl._2102_",
  # removed: 47
  "u_inject_ctrl._1310_",
  "u_inject_ctrl._1311_",
  "u_inject_ctrl._1314_",
  "u_inject_ctrl._1319_",
  "u_inject_ctrl._1320_",
  "u_inject_ctrl._1324_",
  "u_inject_ctrl._1355_",
  "u_inject_ctrl._1357_",
  "u_inject_ctrl._1361_",
  "u_inject_ctrl._1365_",
  "u_inject_ctrl._1366_",
  "u_inject_ctrl._1379_",
  "u_inject_ctrl._1381_",
  "u_inject_ctrl._1382_",
  "u_inject_ctrl._1390_",
  "u_inject_ctrl._1735_",
  "u_inject_ctrl._1740_",
  "u_inject_ctrl._1747_",
  "u_inject_ctrl._1774_",
  "u_inject_ctrl._1784_",
  "u_inject_ctrl._1802_",
  "u_inject_ctrl._1803_",
  "u_inject_ctrl._1805_",
  "u_inject_ctrl._1808_",
  "u_inject_ctrl._1815_",
  "u_inject_ctrl._1818_",
  "u_inject_ctrl._1822_",
  "u_inject_ctrl._1824_",
  "u_inject_ctrl._1901_",
  "u_inject_ctrl._1903_",
  "u_inject_ctrl._1905_",
  "u_inject_ctrl._1907_",
  "u_inject_ctrl._1911_",
  "u_inject_ctrl._1913_",
  "u_inject_ctrl._1916_",
  "u_inject_ctrl._1917_",
  "u_inject_ctrl._1920_",
  "u_inject_ctrl._1921_",
  "u_inject_ctrl._1922_",
  "u_inject_ctrl._1924_",
  "u_inject_ctrl._1926_",
  "u_inject_ctrl._2072_",
  "u_inject_ctrl._2074_",
  "u_inject_ctrl._2076_",
  "u_inject_ctrl._2105_",
  "u_inject_ctrl._2106_",
  "u_inject_ctrl._2148_",
]
reason = "the ECO adds the 16 slot mask flops to the controller's clock leaf nets; legalizing its new and resized cells moves some controller cells and neighbours; the patch removes controller gates whose logic it replaces"

# ECO SIZE
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

# HAND-OFF VIEWS
# The committed LEF, Liberty and SDC views of the ECO revision (make
# views-commit REV=eco) equal the ones that make views REV=eco builds from the
# ECO's final build.
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/views/eco/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "build/views/eco/*.sdc"
