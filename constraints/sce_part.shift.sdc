# Partition constraints, scan shift mode

# core clock at the tester's shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Hold scan_en high, because this mode covers shifting only and has no capture cycle.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, as the tester does throughout a test.
set_case_analysis 1 [get_ports scan_mode]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$core -max 4000 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 4000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# functional ports, driven and read by the top's registers as in functional mode
set inputs [get_ports {tone_* hop_* ref_data coef_data cfg_* core_rst_n}]
set_input_delay {*}$core -max 550 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {est_* stat_*}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs
