# Channel estimator partition sign-off after the kit update's ECO
include = ["signoff/sce_part.limits.toml", "signoff/sce_part.common.toml"]
design = "designs/sce_part.json"

[files]
synth = "build/sce_part/1_2_yosys.v"
odb = "build/sce_part/kit/6_final.odb"
gds = "build/sce_part/kit/6_final.gds"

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
# build/sce_part/6_final.odb links to: its logic, ports, pins, pin order and
# outline stay, and no start cell moves
[frozen]
start = "build/sce_part/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
reason = "The kit update is taken as an ECO on the frozen partition: cells are swapped, resized and buffered, and nothing else may change."
# The cells that the update resized, which legalisation shifted within their
# rows: the ECO locks every other start cell, names each start cell that
# moved in its change report, and make eco writes them here
# except: begin, written by scripts/frozen_except.py from the ECO's change report
except = ["_51144_", "_51169_", "_53678_", "clkbuf_4_4_0_u_store.g_bank[2].holding_clk", "place7881",
          "place8409", "place8808", "u_phase.e_i[0]$_DFF_P_", "u_store.g_bank[2].holding[101]$_DFF_P_",
          "u_store.g_bank[2].holding[116]$_DFF_P_", "u_store.g_bank[2].holding[120]$_DFF_P_",
          "u_store.g_bank[2].holding[73]$_DFF_P_", "u_store.g_bank[2].holding[98]$_DFF_P_",
          "u_store.g_bank[3].holding[126]$_DFF_P_", "u_store.g_bank[3].holding[96]$_DFF_P_",
          "u_vector.x_reg[11]$_DFF_P_", "u_vector.y_reg[7]$_DFF_P_", "u_wiener.v_i[8]$_DFF_P_",
          "u_wiener.v_q[7]$_DFF_P_"]
# except: end

# At most 5% of the start's standard cells changed
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_resized) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 5.0
