# Global route capacity

# Keep a tenth of the tracks on M2 and M3, where the rails and the cell pins are, and none above, in place of
# the platform's quarter on every layer. Overflow appeared only at the foot of the d0 and d1 pin channel, in
# the 31 um band under the tables, and every edge over its capacity there still had free tracks.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
foreach layer {M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.0
}
