# Channel estimator top sign-off after the kit update's ECO
include = ["signoff/sce_top.limits.toml", "signoff/sce_top.bumps.toml", "signoff/sce_top.common.toml"]
design = "design.json"

[files]
synth = "build/sce_top/1_2_yosys.v"
odb = "build/sce_top/kit/6_final.odb"
gds = "build/sce_top/kit/6_final.gds"

# Extract with the kit update's raised rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# The ECO edits the frozen database, the closure ECO variant that
# build/sce_top/6_final.odb links to: its logic, ports, pins, pin order and
# outline stay, and no start cell moves
[frozen]
start = "build/sce_top/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
reason = "The kit update is taken as an ECO on the frozen top: cells are swapped, resized and buffered, and nothing else may change."
# The cells that the update resized, which legalisation shifted within their
# rows: the ECO locks every other start cell, names each start cell that
# moved in its change report, and make eco writes them here
# except: begin, written by scripts/frozen_except.py from the ECO's change report
except = ["_08549_", "_09255_", "clkbuf_2_0_0_clock_west_net5226", "place3914", "place4232", "place4233",
          "u_taps.g_class[0].g_tap[22].u_gate.u_icg", "u_taps.g_class[0].g_tap[58].u_gate.u_icg",
          "u_taps.g_class[1].g_tap[18].u_gate.u_icg", "u_taps.g_class[1].g_tap[19].u_gate.u_icg",
          "u_taps.g_class[1].g_tap[2].u_gate.u_icg", "u_taps.g_class[1].g_tap[45].u_gate.u_icg",
          "u_taps.g_class[1].g_tap[65].u_gate.u_icg", "u_taps.g_class[1].g_tap[69].u_gate.u_icg"]
# except: end

# At most 5% of the start's standard cells changed
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_resized) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 5.0

[[macro]]
name = "sce_part"
lef = "build/sce_part/kit/views/sce_part.lef"
gds = "build/sce_part/kit/6_final.gds"
lib = { slow = "build/sce_part/kit/views/sce_part_ss.lib", typical = "build/sce_part/kit/views/sce_part_tt.lib", fast = "build/sce_part/kit/views/sce_part_ff.lib" }
report = "build/signoff/sce_part_eco/report.json"
