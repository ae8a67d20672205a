# Routing layers and global-route reserve

# Route signals on M2 to M7 and clock trunks on M4 to M7
# M8 and M9 carry only the supply mesh. The router applies the clock layers to the trunks
# only; leaf nets route like signals.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep tracks free on the crowded lower layers
# Run-2 used 51% of M2 and 59% of M3 against 11% of M7 at global route, and most of its first
# detailed-routing violations were at pins on M2. These reserves cut the M2 demand by a third
# at global route with no overflow, and shortened the clock trunks that the router had
# detoured over M4 to M7.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4-M5 0.3
set_global_routing_layer_adjustment M6-M7 0.1
