# Shad-ILD tile, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1111 [get_ports clk]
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

source /opt/signoff/sdc.tcl

proc port_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "${bus}\[$bit\]" }
  get_ports $names
}

proc budget {way delay ports} {
  set_${way}_delay {*}$::core -max $delay $ports
  set_${way}_delay {*}$::core -min 0 $ports
}

set core [at_mean_arrival clk]

# North: fetch bytes
budget input 600 [get_ports fetch_data[*]]

# South: stage enables from the band
budget input 700 [get_ports {load_a a_from_spare load_spare load_b load_d load_t load_5 load_6}]

# East: lookahead from the next tile
budget input 190 [port_bits la_in 0 63]
budget input 190 [port_bits la_valid_in 0 7]

# East: lookahead forwarded through the next tile
budget input 320 [port_bits la_in 64 111]
budget input 320 [port_bits la_valid_in 8 13]

# West: own bytes
budget output 898 [port_bits la_out 0 63]
budget output 898 [port_bits la_valid_out 0 7]

# West: forwarded lookahead
budget output 768 [port_bits la_out 64 111]
budget output 768 [port_bits la_valid_out 8 13]

# South: results to the band
budget output 898 [get_ports {res4_exit[*] res5_marks[*] res5_exit[*]}]
budget output 898 [get_ports {res6_marks[*] res6_exit[*] res6_predecode[*] res6_data[*]}]

# South: scan enable and chains
# The enable is left free here, so that the layout's hold repair also sees the shift paths. Sign-off's
# functional mode holds it at 0 in constraints/scan_off.sdc.
budget input 556 [get_ports {scan_en scan_in[*]}]
budget output 556 [get_ports scan_out[*]]
