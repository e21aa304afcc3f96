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

proc port_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "${bus}\[$bit\]" }
  get_ports $names
}

# Every pin but the lookahead gets half of the shift cycle outside the tile
set core [at_mean_arrival clk]
set inputs [get_ports {fetch_data[*] load_* a_from_spare scan_in[*]}]
set outputs [get_ports {res* scan_out[*]}]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0 $outputs

# Lookahead: the links join two tiles in this mode too, so they keep the functional budgets, and
# the bytes that cross the tile from la_in to la_out get the rest of the cycle
set near [concat [port_bits la_in 0 63] [port_bits la_valid_in 0 7]]
set far [concat [port_bits la_in 64 111] [port_bits la_valid_in 8 13]]
set_input_delay {*}$core -max 190 $near
set_input_delay {*}$core -max 320 $far
set_input_delay {*}$core -min 0 [concat $near $far]
set own [concat [port_bits la_out 0 63] [port_bits la_valid_out 0 7]]
set forwarded [concat [port_bits la_out 64 111] [port_bits la_valid_out 8 13]]
set_output_delay {*}$core -max 898 $own
set_output_delay {*}$core -max 768 $forwarded
set_output_delay {*}$core -min 0 [concat $own $forwarded]
