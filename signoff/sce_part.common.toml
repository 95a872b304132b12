# Channel estimator partition: the sign-off settings that the frozen design
# (signoff/sce_part.toml) and the kit update's ECO (signoff/sce_part_eco.toml) share

[[mode]]
name = "func"
sdc = ["constraints/sce_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_part.shift.sdc"]

# partition port budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow adds the scan flip-flops and chains after synthesis."
