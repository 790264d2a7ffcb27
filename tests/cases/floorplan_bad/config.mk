# Settings that break the layer and corner targets
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export CORNERS = slow
