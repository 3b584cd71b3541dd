# sourced twice: after the floorplan it swaps the flops for scan flops, after the first
# global placement it stitches them into chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

# the net on a pin or port, made if there is none yet
proc net_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[regsub -all {[^A-Za-z0-9]+} [$term getName] _]"]
    $term connect $net
  }
  return $net
}

# port that a clock pin's net comes from, through clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# east along the lower half of the flops and back west along the upper half, so both ends lie west
proc snake {flops} {
  set by_height [lsort -real -index 2 [lmap flop $flops {concat $flop [[$flop getBBox] xMin] [[$flop getBBox] yMin]}]]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -real -increasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_height $half end]]
  lmap entry [concat $lower $upper] {lindex $entry 0}
}

# a chain must not end on a reset synchronizer's first stage, nor on a flop that already drives a port
proc fit_to_end {flop} {
  set input [[$flop findITerm D] getNet]
  if {$input ne "NULL" && [llength [$input getBTerms]] > 0} {
    return 0
  }
  set output [[$flop findITerm QN] getNet]
  expr {$output eq "NULL" || [llength [$output getBTerms]] == 0}
}

proc stitch {index flops} {
  set block [ord::get_db_block]
  set last [expr {[llength $flops] - 1}]
  for {set end $last} {$end > 0 && ![fit_to_end [lindex $flops $end]]} {incr end -1} {}
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set previous [net_of [$block findBTerm "scan_in\[$index\]"]]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN]]
  }

  # the port was tied low until now
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied
  }
  puts "scan chain $index: [llength $flops] flops"
}

if {[llength $plain_flops] > 0} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach flop $plain_flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  puts "scan swap: [llength $plain_flops] flops"

  # scan_en stays free up to placement, so that shift paths get hold repair and the enable gets a buffer tree
  unset_case_analysis [get_ports scan_en]
} else {
  set domains [dict create core_clk {} cfg_clk {}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        error "scan stitching needs placed flops, [$inst getName] is not"
      }
      dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
    }
  }
  foreach domain [dict keys $domains] {
    if {$domain ni {core_clk cfg_clk}} {
      error "scan flops on an unknown clock: [llength [dict get $domains $domain]] flops behind '$domain'"
    }
  }

  # chain 0 holds the configuration domain, the others share the core domain by height
  stitch 0 [snake [dict get $domains cfg_clk]]
  set core_flops [lsort -real -index 1 [lmap flop [dict get $domains core_clk] {list $flop [[$flop getBBox] yMin]}]]
  set core_chains [expr {$chain_count - 1}]
  set total [llength $core_flops]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    stitch [expr {$chain + 1}] [snake [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
  }
}
