# Channel estimator top: the sign-off settings that the frozen design
# (signoff/sce_top.toml) and the kit update's ECO (signoff/sce_top_eco.toml) share

[[mode]]
name = "func"
sdc = ["constraints/sce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top.shift.sdc"]

# scan ports: the budgets of their clock's other ports in functional mode, the tester's in shift
[[timing.port]]
name = "scan_in[20]"
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = "scan_out[20]"
modes = ["func"]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in", "core_rst_n", "reg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]

# functional ports keep their budgets in shift
[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["shift"]
output_ns = [0.0, 7.3]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow adds the scan flip-flops and chains after synthesis."

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req", "u_regfile.core_done", "u_reset.core_ready"]
gated_by = ["u_reset.core_ready"]
reason = "The request into core_clk, and the done pulse and core-in-reset status into reg_clk, each pass a two-stage sce_sync. The stretched core reset clears the core side's synchroniser."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_we", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata"]
reason = "The reg_clk side holds them from request to acknowledge, and the core takes them only after the synchronised request."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
reason = "The core's read holding register is stable before its done pulse, which the reg_clk side synchronises before it captures the data."

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each through its own two-stage synchroniser."

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode routes the reset pins past their synchronisers, so that the tester drives every reset. The shift mode times reg_rst_n as a synchronous input."

# scan
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_in[0] to scan_in[15] feed the partitions' chains, whose multiplexers take them only while scan_en is high, in the shift mode that times them. The functional constraints leave their setup to that mode."

# register port
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits are ignored (interface, register port)."

[power]
workload = "+test=workload +init_reg_period_ns=16.276"
