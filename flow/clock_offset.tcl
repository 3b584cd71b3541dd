# Offsets between the two clocks at the register pairs of the crossings: cfg_clk arrival minus
# core_clk arrival at each pair's clock pins, late side, both directions.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

proc crossing_offsets {} {
  set offsets {}
  foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      if {[get_ports -quiet [get_full_name $start]] ne ""} {
        continue
      }
      set launch_pin [clock_pin_of $start]
      set capture_pin [get_property $path_end endpoint_clock_pin]
      if {$launch_pin eq "" || $capture_pin in {"" NULL}} {
        continue
      }
      set launch_arrival [get_property $launch_pin arrival_max_rise]
      set capture_arrival [get_property $capture_pin arrival_max_rise]
      if {$launch eq "cfg_clk"} {
        lappend offsets [expr {$launch_arrival - $capture_arrival}]
      } else {
        lappend offsets [expr {$capture_arrival - $launch_arrival}]
      }
    }
  }
  if {[llength $offsets] == 0} {
    error "no register pair between core_clk and cfg_clk"
  }
  return $offsets
}

# the shift that centres the offsets on zero, so the worst pair of either direction is least
proc crossing_centre {} {
  set offsets [lsort -real [crossing_offsets]]
  set low [lindex $offsets 0]
  set high [lindex $offsets end]
  puts [format "crossings: %d pairs, cfg_clk minus core_clk from %.1f to %.1f ps" [llength $offsets] $low $high]
  expr {($low + $high) / 2.0}
}
