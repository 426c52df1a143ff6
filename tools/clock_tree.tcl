# The router's own skew bound for its tree builder (laypnr's -max_skew on
# clock_tree_synthesis, which OpenROAD lacks)
proc clock_tree_skew_args {skew_ps} {
  return [list -max_skew $skew_ps]
}
