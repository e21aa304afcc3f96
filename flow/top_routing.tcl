# Global routing capacity of the top's horizontal layers
#
# East-west wires can run only in the band and the strip, since the tiles take M1 to M6. The
# platform keeps a quarter of every layer back for the detailed router. M4 and M6 carry no cell
# pins and keep back 15%, and M2, among the cells' pins, 20%.

set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25

# Clock nets above the leaves on M6 and M7, routed ahead of the signal nets
set_routing_layers -signal M2-M7 -clock M6-M7

# Hold repair at global routing
# The global route prices the clock nets by the layers it gave them, and read the band's registers
# 30 ps later than the routed tree (median at FF, 60 ps at the 90th percentile) and unevenly. Repair
# there put in 2,143 hold buffers, 1,358 of which the routed layout did not need (run 039). It aims 20
# ps below zero instead, and the ECO on the routed database repairs hold to its own margin on
# extracted wires.
set ::env(HOLD_SLACK_MARGIN) -20
