# CLOCK TREE
# The layout tool's tree builder spends skew on slack unless the skew is bounded.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}
