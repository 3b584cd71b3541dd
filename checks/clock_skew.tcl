# Arrivals are compared on one side: late at SS, where setup is closed, and early at FF, where hold
# is. Mixing sides would add the OCV derates, which the timing already carries, to the tree's skew.
set side [dict get {SS max FF min} $::env(CORNER)]

source checks/targets.tcl
source checks/session.tcl

# clock pin of a register or SRAM that a crossing path starts from
proc launch_clock_pin {startpoint} {
  if {[get_ports -quiet [get_full_name $startpoint]] ne ""} {
    return ""
  }
  set cell [get_cells -of_objects $startpoint]
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $cell] has [llength $found] clock pins"
  }
  return [lindex $found 0]
}

proc clock_arrival {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# every register pair of the crossings, both ways
# Each endpoint may have paths from several registers, so up to a cap of paths per endpoint is read,
# and an endpoint that reaches the cap fails the session instead of dropping a pair.
set path_cap 10000
set worst_skew 0.0
set worst_pair {}
set pairs {}
set counts {}
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count $path_cap -unique_paths_to_endpoint]
  set per_endpoint {}
  set count 0
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    dict incr per_endpoint [get_full_name $endpoint]
    set launch_pin [launch_clock_pin [get_property $path_end startpoint]]
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$launch_pin eq "" || $capture_pin in {"" NULL}} {
      continue
    }
    set pair [list [get_full_name $launch_pin] [get_full_name $capture_pin]]
    if {[dict exists $pairs $pair]} {
      continue
    }
    set skew [expr {[clock_arrival $capture_pin $side] - [clock_arrival $launch_pin $side]}]
    dict set pairs $pair $skew
    incr count
    if {$worst_pair eq "" || abs($skew) > abs($worst_skew)} {
      set worst_skew $skew
      set worst_pair $pair
    }
  }
  dict for {name paths} $per_endpoint {
    if {$paths >= $path_cap} {
      error "$name has $paths or more paths from $launch"
    }
  }
  if {$count == 0} {
    error "no register pair from $launch to $capture"
  }
  puts "$launch to $capture: $count register pairs, [dict size $per_endpoint] endpoints"
  lappend counts [list $launch $capture $count]
}

puts [format "skew at %s %s (%s arrival): %+.1f ps, %s to %s" $corner $mode [dict get {max late min early} $side] \
  $worst_skew {*}$worst_pair]

set results [open $::env(RESULT_FILE) w]
foreach item $counts {
  puts $results [list pairs {*}$item]
}
puts $results [list worst [format %.1f $worst_skew] {*}$worst_pair]
close $results
