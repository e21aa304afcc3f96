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
