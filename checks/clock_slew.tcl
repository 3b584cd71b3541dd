source checks/targets.tcl
source checks/session.tcl

# every pin on the clock network
# The nets run from the clock ports through tree buffers and clock gates to the clock pins of the
# flops and SRAMs, so their pins cover both ends of every stage.
set clock_pins {}
foreach clock_net [sta::find_all_clk_nets] {
  set net [get_nets [$clock_net getName]]
  foreach pin [get_pins -of_objects $net] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set clock_pins [get_full_name $port] $port
  }
}

# every register clock pin must be among them
set missing {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clock_pins [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] register clock pins are off the clock nets, such as [lindex $missing 0]"
}

set worst_slew 0.0
set worst_pin ""
set over {}
set untimed {}
dict for {name pin} $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0} {
    lappend untimed $name
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $clock_slew_limit} {
    lappend over [list $name $slew]
  }
}

# a pin without a slew was never timed, and the check cannot vouch for it
if {[llength $untimed] > 0} {
  error "[llength $untimed] clock pins have no slew, such as [lindex $untimed 0]"
}

puts [format "clock slew at %s %s: %.1f ps at %s, %d of %d pins over %.0f ps" $corner $mode $worst_slew $worst_pin \
  [llength $over] [dict size $clock_pins] $clock_slew_limit]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "  %.1f ps %s" [lindex $item 1] [lindex $item 0]]
}

set results [open $::env(RESULT_FILE) w]
puts $results [list pins [dict size $clock_pins]]
puts $results [list worst [format %.1f $worst_slew] $worst_pin]
puts $results [list over [llength $over]]
close $results
