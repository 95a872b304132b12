# Channel estimator partition sign-off
include = ["signoff/sce_part.limits.toml", "signoff/sce_part.common.toml"]
design = "designs/sce_part.json"

[files]
synth = "build/sce_part/1_2_yosys.v"
odb = "build/sce_part/6_final.odb"
gds = "build/sce_part/6_final.gds"
