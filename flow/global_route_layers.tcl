# GLOBAL ROUTE CAPACITY
# The lower layers give up more of their tracks to pin access, so fewer
# detours reach the detailed router. The placement has its own view, since
# the placer would read these as cell inflation.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
