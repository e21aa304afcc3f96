# Shad-ILD tile, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Shifting
# Every flop takes its scan input and every clock gate is open while scan_en is 1.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Every pin gets half of the shift cycle outside the tile
set core [at_mean_arrival clk]
set inputs [get_ports {fetch_data[*] load_* a_from_spare la_in[*] la_valid_in[*] scan_in[*]}]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
