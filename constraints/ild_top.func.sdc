# Shad-ILD top level, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc port_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "${bus}\[$bit\]" }
  get_ports $names
}

proc pin_bits {instance bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$instance/${bus}\[$bit\]" }
  get_pins $names
}

# Constant tile outputs
# Every tile ties la_valid_out[7:0] to 1 and forwards its east neighbour's ones on la_valid_out[13:8].
# The tiles' timing views carry no logic function, so we state these constants at the pins that drive them.
foreach tile {0 1 2 3 4 5 6} {
  set_case_analysis 1 [pin_bits u_tile$tile la_valid_out 0 13]
}
set_case_analysis 1 [pin_bits u_tile7 la_valid_out 0 7]

# clk: fetch link, north edge
set core [at_mean_arrival clk]
set fetch_inputs [get_ports {fetch_valid fetch_addr[*] fetch_entry[*] fetch_start fetch_data[*]}]
set_input_delay {*}$core -max 500 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 500 [get_ports fetch_ready]
set_output_delay {*}$core -min 0 [get_ports fetch_ready]

# clk: decode link, south edge
set decode_outputs [get_ports {dec_valid dec_addr[*] dec_data[*] dec_start[*] dec_end[*] dec_predecode[*]}]
set_input_delay {*}$core -max 445 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 445 $decode_outputs
set_output_delay {*}$core -min 0 $decode_outputs

# clk: flush and reset, west edge
set_input_delay {*}$core -max 610 [get_ports {flush rst_n}]
set_input_delay {*}$core -min 0 [get_ports {flush rst_n}]

# clk: scan enable and the chains of the tiles and the band
# The enable is left free here, so that the layout's hold repair also sees the shift paths. Sign-off's
# functional mode holds it at 0 in constraints/scan_off.sdc.
set_input_delay {*}$core -max 556 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 556 [port_bits scan_in 0 39]
set_input_delay {*}$core -min 0 [port_bits scan_in 0 39]
set_output_delay {*}$core -max 556 [port_bits scan_out 0 39]
set_output_delay {*}$core -min 0 [port_bits scan_out 0 39]

# reg_clk: register port, west edge
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# reg_clk: scan chain of the register port
set_input_delay {*}$register -max 5000 [get_ports scan_in[40]]
set_input_delay {*}$register -min 0 [get_ports scan_in[40]]
set_output_delay {*}$register -max 5000 [get_ports scan_out[40]]
set_output_delay {*}$register -min 0 [get_ports scan_out[40]]

# Register port crossings
# reg_clk and clk are asynchronous, and only the two-flop synchronizers sample a changing level. The
# request fields are held still from before the request level reaches the core until the acknowledge
# returns, so these paths only need a bound well inside the two synchronizer cycles, and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The read data and the acknowledge level go back the same way. The data is held still from the
# acknowledge's rise until the core sees the request level fall, also through a core reset, and the
# front end takes it only on its synchronized acknowledge, so one core period bounds the skew and no
# hold check applies.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
