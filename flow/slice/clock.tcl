# Slice clock trees

# Ask for the top's own registers later by their latency, which the tree builds as skew on their leaf nets
set tree_options {}
if {$top_register_latency > 0} {
  set top_clock_pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend top_clock_pins $pin
    }
  }
  set_clock_latency $top_register_latency $top_clock_pins
  lappend tree_options {*}[clock_tree_latency_options]
  puts "flow: [llength $top_clock_pins] top register clock pins asked $top_register_latency ps late"
}

# Build both clocks from LVT buffers, and bound the skew. The partitions' clock pins are sinks with the
# insertion delay of their views, so the tree balances the partitions' registers against the top's own.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[clock_tree_options 25] \
  -sink_clustering_size 24 \
  {*}$tree_options
