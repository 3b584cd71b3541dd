source checks/targets.tcl

set check $::env(CHECK)
set faults {}

proc fault {text} {
  puts "fault: $text"
  lappend ::faults $text
}

# a fault leaves the figures unusable, so none is judged
proc stop_on_faults {} {
  if {[llength $::faults] > 0} {
    puts "CHECK $::check FAIL [lindex $::faults 0] ([llength $::faults] faults)"
    exit 1
  }
}

# one results file for each corner and mode
# A line is a key and its values, whose kinds the key fixes. A key of the lists may repeat or be
# absent, and every other key is given exactly once. Any other line fails the session.
proc read_session {file shapes lists} {
  set session [string map {_ " "} [file rootname [file tail $file]]]
  if {![file readable $file]} {
    set log [file rootname $file].log
    set reason "see $log"
    if {[file readable $log]} {
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[string match {\[ERROR*} $line] || [string match Error:* $line]} {
          set reason $line
          break
        }
      }
      close $channel
    }
    fault "$session: no results ($reason)"
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split [string trim $text] \n] {
    set key [lindex $line 0]
    set values [lrange $line 1 end]
    set readable [expr {[dict exists $shapes $key] && [llength $values] == [llength [dict get $shapes $key]]}]
    if {$readable} {
      foreach kind [dict get $shapes $key] value $values {
        if {$kind eq "number" && ![string is double -strict $value]} {
          set readable 0
        }
      }
    }
    if {!$readable || ($key ni $lists && [dict exists $found $key])} {
      fault "$session: unread line '$line'"
      return {}
    }
    dict lappend found $key $values
  }
  dict for {key kinds} $shapes {
    if {$key ni $lists && ![dict exists $found $key]} {
      fault "$session: no '$key' line"
      return {}
    }
  }
  return [dict create session $session found $found]
}

set shapes [dict get {
  clock_slew {pins number worst {number name} over number}
  clock_skew {pairs {name name number} worst {number name name}}
  b0_projection {
    instances number cell_area number hold_cells {number number}
    nets number net {name name number} endpoints number endpoint {name number}
  }
} $check]
set sessions {}
foreach file $::env(RESULT_FILES) {
  set results [read_session $file $shapes {pairs net endpoint}]
  if {[dict size $results] > 0} {
    lappend sessions $results
  }
}
stop_on_faults

switch $check {
  clock_slew {
    set worst {-1.0 "" ""}
    foreach results $sessions {
      set session [dict get $results session]
      set found [dict get $results found]
      lassign [lindex [dict get $found worst] 0] slew pin
      set pins [lindex [dict get $found pins] 0 0]
      set over [lindex [dict get $found over] 0 0]
      puts [format "%-10s %6.1f ps at %s, %d of %d pins over %.0f ps" $session $slew $pin $over $pins $clock_slew_limit]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $pin $session]
      }
    }
    lassign $worst slew pin session
    set passed [expr {$slew <= $clock_slew_limit}]
    set summary [format "worst %.1f ps at %s, %s (limit %.0f ps)" $slew $pin $session $clock_slew_limit]
  }

  clock_skew {
    set worst {0.0 "" "" ""}
    foreach results $sessions {
      set session [dict get $results session]
      set found [dict get $results found]
      set directions {}
      foreach item [dict get $found pairs] {
        lassign $item launch capture count
        if {$count > 0} {
          lappend directions $launch
        }
      }
      if {[lsort $directions] ne {cfg_clk core_clk}} {
        fault "$session: crossings found only from [join $directions { and }]"
      }
      lassign [lindex [dict get $found worst] 0] skew launch capture
      puts [format "%-10s %+6.1f ps, %s to %s" $session $skew $launch $capture]
      if {[lindex $worst 3] eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $launch $capture $session]
      }
    }
    lassign $worst skew launch capture session
    set passed [expr {abs($skew) <= $crossing_skew_limit}]
    set summary [format "worst %.1f ps at %s, %s to %s (limit %.0f ps)" [expr {abs($skew)}] $session $launch \
      $capture $crossing_skew_limit]
  }

  b0_projection {
    # B0 adds or resizes one cell for each slow net and adds one hold buffer for each endpoint,
    # over the union of both corners and modes
    set slow_nets {}
    set near_hold {}
    set totals {}
    foreach results $sessions {
      set session [dict get $results session]
      set found [dict get $results found]
      set nets [expr {[dict exists $found net] ? [dict get $found net] : {}}]
      set endpoints [expr {[dict exists $found endpoint] ? [dict get $found endpoint] : {}}]
      if {[llength $nets] != [lindex [dict get $found nets] 0 0] ||
          [llength $endpoints] != [lindex [dict get $found endpoints] 0 0]} {
        fault "$session: the lists do not match their counts"
      }
      foreach item $nets {
        dict set slow_nets [lindex $item 0] [lrange $item 1 end]
      }
      foreach item $endpoints {
        dict set near_hold [lindex $item 0] [lindex $item 1]
      }
      set layout [concat {*}[dict get $found instances] {*}[dict get $found cell_area] {*}[dict get $found hold_cells]]
      dict set totals $layout 1
      puts [format "%-10s %d nets over %.0f ps, %d endpoints under %.0f ps of hold slack" $session [llength $nets] \
        $b0_slew_limit [llength $endpoints] $b0_hold_margin]
    }
    if {[dict size $totals] > 1} {
      fault "the sessions counted different instances or areas, so they read different layouts"
    }
    stop_on_faults
    lassign [lindex [dict keys $totals] 0] instances cell_area hold_count hold_area
    if {$instances == 0 || $cell_area == 0} {
      fault "no instances in the layout"
    }
    stop_on_faults
    dict for {name item} $slow_nets {
      puts "slow net $name, driven by [lindex $item 0], [lindex $item 1] ps"
    }
    set touched [expr {[dict size $slow_nets] + [dict size $near_hold]}]
    set touched_share [expr {100.0 * $touched / $instances}]
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "hold buffers: %d cells, %.1f of %.1f um2 of standard cells (fillers and taps not counted)" \
      $hold_count $hold_area $cell_area]
    set passed [expr {$touched_share <= $b0_touched_limit && $hold_share <= $b0_hold_area_limit}]
    set summary [format "%d instances to touch (%d nets over %.0f ps, %d endpoints under %.0f ps of hold slack),\
 %.2f%% of %d (limit %.0f%%), hold buffers %.1f%% of standard-cell area (limit %.0f%%)" $touched \
      [dict size $slow_nets] $b0_slew_limit [dict size $near_hold] $b0_hold_margin $touched_share $instances \
      $b0_touched_limit $hold_share $b0_hold_area_limit]
  }
}

stop_on_faults
if {!$passed} {
  puts "CHECK $check FAIL $summary"
  exit 1
}
puts "CHECK $check PASS $summary"
