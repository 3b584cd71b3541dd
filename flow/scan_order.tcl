# Chains are stitched by location before the tree exists, and half of their links joined flops of two
# different leaf buffers, whose clock skew in shift mode took 6,600 hold buffer chains at the scan
# inputs. Once the tree is built, each chain keeps its flops and its ends, and is ordered again leaf by
# leaf: the leaves in the chain's snake order, and the flops of a leaf by nearest neighbour.
set block [ord::get_db_block]

# the flop that drives a scan input, back through buffers and inverters, or the scan port
proc scan_source {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      error "scan net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# a buffer or inverter that drives nothing any more goes, and so does the one before it
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {flop} {
  [[[$flop findITerm CLK] getNet] getFirstOutput] getInst
}

# each flop's successor, from the scan inputs
set next_of {}
set first_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    dict set first_of $inst 1
  } else {
    dict set next_of $source $inst
  }
}

set chain_count 16
set leaf_changes_before 0
set leaf_changes_after 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  foreach flop [dict keys $first_of] {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$net eq $port_net} {
      set head $flop
    }
  }
  if {$head eq ""} {
    error "scan chain $index has no first flop"
  }
  set chain [list $head]
  while {[dict exists $next_of [lindex $chain end]]} {
    lappend chain [dict get $next_of [lindex $chain end]]
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set scan_in_net [[$first findITerm SI] getNet]
  set scan_out_net [[$last findITerm QN] getNet]

  # the chain's ends stay where they are, so the ports keep their short links
  set middle [lrange $chain 1 end-1]
  set leaves {}
  foreach flop $middle {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set centres {}
  dict for {leaf flops} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      lassign [location $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend centres [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set by_height [lsort -real -index 2 $centres]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -real -increasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_height $half end]]

  set order [list $first]
  foreach entry [concat $lower $upper] {
    set left [dict get $leaves [lindex $entry 0]]
    while {[llength $left] > 0} {
      lassign [location [lindex $order end]] px py
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [location [lindex $left $i]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend order [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  if {$last ne $first} {
    lappend order $last
  }
  if {[llength $order] != [llength $chain]} {
    error "scan chain $index: [llength $order] flops ordered of [llength $chain]"
  }

  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[leaf_of [lindex $chain $i]] ne [leaf_of [lindex $chain [expr {$i - 1}]]]} {
      incr leaf_changes_before
    }
    if {[leaf_of [lindex $order $i]] ne [leaf_of [lindex $order [expr {$i - 1}]]]} {
      incr leaf_changes_after
    }
  }

  # restitch: each scan input straight on the previous flop's QN net
  set previous $scan_in_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      drop_unloaded $old
    }
    set previous [[$flop findITerm QN] getNet]
  }
}
puts "scan order: $leaf_changes_before links between leaves before, $leaf_changes_after after"
