include = ["signoff/cfgseq.limits.toml", "signoff/cfgseq.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# HAND-OFF VIEWS
# The committed LEF, Liberty and SDC views of the base revision (make
# views-commit) equal the ones that make views builds from the final build.
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/base/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/views/base/*.sdc"
