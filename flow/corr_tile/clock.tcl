# corr_tile clock tree

# Cluster at most 8 sinks, because the Liberty fanout limit of 8 holds on
# clock nets too. Buffers are picked against 0.3 of their capacitance limit,
# because at the default of 0.01 every leaf took an sg13g2_buf_16.
set_cts_config -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 \
  -sink_buffer_max_cap_derate 0.3
set_wire_rc -clock -layer Metal4

# Use no dummy loads, because the builder finds no layout for its dummy
# inverter on this kit (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
