# Patch logic of revision 2, functional mode (ps), with its inputs as they arrive in release 1.1

create_clock -name clk -period 1111 [get_ports clk]
# The patch goes into gaps between placed cells, with longer wires than synthesis foresees, so setup
# keeps 250 ps in hand
set_clock_uncertainty -setup 250 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Register outputs and the decoded perform
set_input_delay 150 -clock clk [get_ports {counters_enable_n stream_active fetch_ready perform write_n address_n[*] hold_n[*]}]

# Fetch input behind its port buffer, and reset behind its tree
set_input_delay 560 -clock clk [get_ports fetch_valid]
set_input_delay 700 -clock clk [get_ports {reset scan_en}]

# Old next values, and the D pins that the new ones drive
set_input_delay 650 -clock clk [get_ports {read_data_next[*] hold_next[*]}]
set_output_delay 40 -clock clk [get_ports {read_data_d[*] hold_d[*]}]
