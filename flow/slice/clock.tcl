# Slice clock trees

# Build both clocks from LVT buffers, and bound the skew. The partitions' clock pins are sinks with the
# insertion delay of their views, so the tree balances the partitions' registers against the top's own.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[clock_tree_options 25] \
  -sink_clustering_size 24
