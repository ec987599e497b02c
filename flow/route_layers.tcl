# Global route layers

# Derate the layers less than the placer was told
# The placer keeps its stronger derates from the floorplan, which spread the cells. The router only
# needs the tracks that pin access really takes, and detailed routing confirms that they suffice.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
