# the layout tool's own options on OpenROAD's commands, by flow step
proc tool_options {step} {
  switch $step {
    clock_tree {
      # the tree builder spends skew on timing unless this bounds it
      return [list -max_skew $::clock_max_skew -max_sink_slew $::clock_max_sink_slew]
    }
    port_repair {
      # ports held by case analysis, such as scan_en, are buffered too
      return {-case_ports}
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

# the layout tool's own settings, by flow step
proc tool_settings {step} {
  switch $step {
    top_repair {
      # Between the partitions the repair buffers nets against crosstalk from
      # their neighbours, which no limit asks for. At the top that put 7,340
      # buffers into the spine and left it unroutable, so it is turned off.
      set_signoff_parts -noise_cures 0
    }
  }
}
