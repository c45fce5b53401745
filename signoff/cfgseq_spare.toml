include = ["signoff/cfgseq.limits.toml", "signoff/cfgseq.common.toml"]
design = "design.json"

[vars]
flow = "build/spare"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/spare/*.lef"
built = "build/views/spare/*.lef"

[[rebuilt]]
committed = "views/spare/*.lib"
built = "build/views/spare/*.lib"

[[rebuilt]]
committed = "views/spare/*.sdc"
built = "build/views/spare/*.sdc"
