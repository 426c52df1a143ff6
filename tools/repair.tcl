# The router's own switch that keeps setup repair before detailed routing to
# the cells of failing paths (laypnr's -few_cells on repair_timing, which
# OpenROAD lacks)
proc failing_paths_repair_args {} {
  return [list -few_cells]
}
