# Global routing capacity

# Derate the upper layers less than the floorplan's setting, here alone so
# that placement is not spread for them. The coefficient RAMs' data crosses
# the pipe on M6 and turns along their pin edges on M5 and M7, and each of
# these layers stays under a third full, with M7 closed over the reserved
# bands.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.15
