# Partition constraints, functional mode

# SCE_SDC_USE selects the reader: unset for sign-off and hand-off, "flow" for
# implementation, "views" for the timing views of the hardened partition.
set sdc_use [expr {[info exists ::env(SCE_SDC_USE)] ? $::env(SCE_SDC_USE) : "signoff"}]
if {$sdc_use ni {signoff flow views}} {
  error "SCE_SDC_USE must be flow or views, not $sdc_use"
}

# core clock
create_clock -name core_clk -period 904.2 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$sdc_use ne "views"} {
  # Leave the clock port undriven for the views, because write_timing_model adds its driver's delay to every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 3 [all_outputs]

# test controls
if {$sdc_use eq "signoff"} {
  # Hold scan_en low in sign-off. The flow and the views leave it free, so that the shift paths get hold repair and arcs.
  set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_mode low, so that the reset comes through its boundary register.
set_case_analysis 0 [get_ports scan_mode]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# lane, hop control, broadcast tables and configuration
set inputs [get_ports {tone_* hop_* ref_data coef_data cfg_* core_rst_n}]
set_input_delay {*}$core -max 550 $inputs
set_input_delay {*}$core -min 0 $inputs

# estimates and counters
set outputs [get_ports {est_* stat_*}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chains
set_input_delay {*}$core -max 550 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 550 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# scan enable, free in the flow and the views
if {$sdc_use ne "signoff"} {
  set_input_delay {*}$core -max 550 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # Give scan_en eleven core cycles, one shift period, because it changes only between shifting and capture.
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  # Keep the hold check of scan_en on its launch edge.
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}
