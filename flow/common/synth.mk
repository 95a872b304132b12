# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HIERARCHICAL = 0

# Let ABC map the adders, because the stock adder map (FAx1, HAxp5) is slow at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
