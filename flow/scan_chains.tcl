read_db $::env(DB_FILE)

set block [ord::get_db_block]
set chain_count 16

# driver of a scan input, back through buffers and inverters, with the inversions on the way
proc link_source {net} {
  set inversions 0
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $inversions]
        }
      }
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list [$inst getName] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "scan net [$net getName] is driven by [$inst getName] ($master), which is neither a scan flop nor a buffer"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "buffer [$inst getName] on a scan path has no input"
    }
  }
}

# clock port behind a clock pin, through the tree and the clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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

# one source for every scan input and every scan output
set flops {}
set source {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
    set input [[$inst findITerm SI] getNet]
    if {$input eq "NULL"} {
      error "scan flop [$inst getName] has no scan input"
    }
    dict set source [$inst getName] [link_source $input]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_out\[$chain\] is missing or unconnected"
  }
  dict set source "scan_out\[$chain\]" [link_source [$port getNet]]
}
if {[dict size $flops] == 0} {
  error "no scan flops in [$block getName]"
}

# each source feeds exactly one scan input or output
set successor {}
dict for {sink link} $source {
  lassign $link from inversions
  if {[dict exists $successor $from]} {
    error "$from feeds both [lindex [dict get $successor $from] 0] and $sink"
  }
  dict set successor $from [list $sink $inversions]
}

# walk each chain from its input
set chain_flops {}
set chain_inverted {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set node "scan_in\[$chain\]"
  set inverted 0
  set members {}
  while {true} {
    if {![dict exists $successor $node]} {
      error "chain $chain ends at $node after [llength $members] flops without reaching scan_out\[$chain\]"
    }
    lassign [dict get $successor $node] node inversions
    set inverted [expr {($inverted + $inversions) % 2}]
    if {[string match scan_out* $node]} {
      break
    }
    if {![dict exists $flops $node]} {
      error "chain $chain runs into $node"
    }
    set inverted [expr {1 - $inverted}]
    lappend members [list $node $inverted]
    dict set on_chain $node $chain
  }
  if {$node ne "scan_out\[$chain\]"} {
    error "chain $chain leaves on $node"
  }
  lappend chain_flops $members
  lappend chain_inverted $inverted
}

set missing {}
foreach name [dict keys $flops] {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] scan flops are on no chain, among them [lindex $missing 0]"
}

# one clock per chain, cfg_clk on chain 0 only
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain == 0 ? "cfg_clk" : "core_clk"}]
  foreach member [lindex $chain_flops $chain] {
    set name [lindex $member 0]
    set clock [clock_port [[[dict get $flops $name] findITerm CLK] getNet]]
    if {$clock ne $expected} {
      error "chain $chain holds $name, clocked by '$clock' instead of $expected"
    }
  }
  puts [format "chain %2d  %-8s  %5d flops  %s" $chain $expected [llength [lindex $chain_flops $chain]] \
    [expr {[lindex $chain_inverted $chain] ? "inverting" : "non-inverting"}]]
}
puts "scan chains: $chain_count chains, [dict size $flops] flops"

# table and flop probes for the testbench
# Each probe is turned to the polarity of scan_in, so a flop shows a bit as it entered the chain.
set lengths [lmap members $chain_flops {llength $members}]
set firsts {}
set total 0
foreach length $lengths {
  lappend firsts $total
  incr total $length
}

set out [open $::env(CHAINS_FILE) w]
puts $out "localparam int CHAIN_COUNT = $chain_count;"
puts $out "localparam int FLOP_COUNT = $total;"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "localparam int CHAIN_FIRST \[CHAIN_COUNT\] = '{[join $firsts {, }]};"
puts $out "localparam bit CHAIN_INVERTED \[CHAIN_COUNT\] = '{[join $chain_inverted {, }]};"
puts $out ""
puts $out "wire \[FLOP_COUNT-1:0\] flop_value;"
set index 0
foreach members $chain_flops {
  foreach member $members {
    lassign $member name inverted
    set path "\\[string map {\\ {}} $name] "
    puts $out "assign flop_value\[$index\] = [expr {$inverted ? "~" : ""}]dut.$path.QN;"
    incr index
  }
}
close $out
