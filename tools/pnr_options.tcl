# the layout tool's own options on OpenROAD's commands, by flow step
proc tool_options {step} {
  switch $step {
    clock_tree {
      # the tree builder spends skew on timing unless this bounds it
      return [list -max_skew $::clock_max_skew -max_sink_slew $::clock_max_sink_slew]
    }
    detailed_route {
      return [list -droute_time_limit $::route_time_limit]
    }
    extract {
      return {-for_timing}
    }
  }
  return {}
}
