# Timing model of a level with each bus in VIEW_JOINT_BUSES driven as one signal, for views.tcl
#
# It runs in a session of its own from the routed netlist. In the layout's session the moved pins
# lose their wires from the parasitics, and the estimate that replaces them runs from bit 0's pin to
# every bit's buffer, which made the paths 100 ps longer than either side of the real design.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

foreach bus $::env(VIEW_JOINT_BUSES) {
  set first [get_nets "$bus\[0\]"]
  set bits [llength [get_ports "$bus\[*\]"]]
  if {$first eq "" || $bits < 2} {
    puts "views: no bus $bus to join"
    exit 1
  }
  for {set bit 1} {$bit < $bits} {incr bit} {
    set net [get_nets "$bus\[$bit\]"]
    foreach pin [get_pins -of_objects $net] {
      disconnect_pin $net $pin
      connect_pin $first $pin
    }
  }
  puts "views: $bus, $bits bits timed as one signal"
}
write_timing_model -library_name $::env(VIEW_LIBRARY_NAME) $::env(VIEW_OUT)
