# The router left most of the top's violations on M2 and M3 at the
# platform's adjustment of 0.25 (run 14: 33,118 of 45,206 after iteration
# 0), in the flop tables west of the spine, where global routing had seen
# room. Placement and global routing are offered less of M2 and M3, so
# that placement spreads the tables and their connections rise to M4 and
# M5.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
