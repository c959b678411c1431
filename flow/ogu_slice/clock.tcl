# Slice clock tree

# Build a BUFx12 tree for the core clock and the ring clock. The clock wires
# are estimated on M5 (set by read_mode), where the trunk is routed.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets
