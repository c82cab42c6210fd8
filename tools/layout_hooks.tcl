# CLOCK TREE
# The layout tool's tree builder spends skew on slack unless the skew is bounded.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# HOLD REPAIR
# By default hold repair keeps adding delay at ends that already meet the margin: at the
# top it took 1,475 buffers where 153 mended every end under the margin.
proc hold_repair_options {} {
  return [list -hold_missed_only]
}
