# Global route layers

# Derate the layers less than the placer was told
# The placer's derates (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) spread the cells, while the
# router keeps only what pin access takes: 0.25 on Metal2, 0.2 on Metal3 and 0.05 on Metal4 and Metal5.
# Metal3 gets less than Metal2 because the coefficient-out bus fills its tracks where it leaves its
# registers east along the north strip.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
