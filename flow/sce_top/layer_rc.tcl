# Top layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, which the tree's trunks take. The platform's
# clock figure (51 ohm/um) is well above M5's 19.
set_wire_rc -clock -layer M5

# Give the supply mesh layers the extraction rules' resistance. The platform
# leaves M8 and M9 at zero, which stops the flow's drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
