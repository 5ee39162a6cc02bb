# hakone_corr clock tree

# Same leaf limit as the tile. The four tile clock pins and the SRAM clock
# pins are macro sinks, clustered apart from the top's own registers.
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 150 \
  -macro_clustering_size 4
set_wire_rc -clock -layer Metal5

clock_tree_synthesis -sink_clustering_enable -balance_levels
