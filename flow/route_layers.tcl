# Global route layers

# Derate the layers less than the placer was told
# The placer keeps its stronger derates from the floorplan, which spread the cells. The router only
# needs the tracks that pin access really takes, and detailed routing confirms that they suffice.
# On the derivative outline one to three tracks stayed over at 0.3 and 0.1, each time somewhere else
# (spine, north strip, a channel) at 27% use, so the router gets 0.05 more of every layer.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
