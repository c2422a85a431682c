# LAYER ADJUSTMENTS
# Over a macro only M6 runs east to west, and the platform's 25% cut left
# 6 of its 9 tracks in a gcell there. Round unit nets that cross a key
# memory then went round the macro's north end, up to 100 um out of their
# way. M5 to M7 reach no cell pin, so they keep their full capacity.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
