# Channel estimator top sign-off
include = ["signoff/sce_top.limits.toml", "signoff/sce_top.bumps.toml", "signoff/sce_top.common.toml"]
design = "design.json"

[files]
synth = "build/sce_top/1_2_yosys.v"
odb = "build/sce_top/6_final.odb"
gds = "build/sce_top/6_final.gds"

[[macro]]
name = "sce_part"
lef = "build/sce_part/views/sce_part.lef"
gds = "build/sce_part/6_final.gds"
lib = { slow = "build/sce_part/views/sce_part_ss.lib", typical = "build/sce_part/views/sce_part_tt.lib", fast = "build/sce_part/views/sce_part_ff.lib" }
