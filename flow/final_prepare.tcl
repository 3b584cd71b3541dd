# the platform gives the M8 and M9 straps no resistance, which stops the drop analysis of the final report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock trees on the extracted routes
source [file join [file dirname [info script]] clock_offset.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_chain_trim.spef
read_spef $::env(RESULTS_DIR)/6_chain_trim.spef

proc faster_master {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set faster [dict get {R L L SL SL {}} [regsub {.*_} [$master getName] ""]]
  if {$faster eq ""} {
    return ""
  }
  [ord::get_db] findMaster "[regsub {_[^_]*$} [$master getName] ""]_$faster"
}

# The tree builder sizes the clock nets on estimates, and on the extracted routes at SS a gated tree's
# root net came to 80.8 ps against the limit of 80. The driver of every clock net with a pin over 72 ps
# moves to a faster threshold voltage, which keeps its footprint and pins, so no wire changes. The
# ceiling leaves room for the sign-off's extraction, which read that net 4 ps slower than this one.
set clock_slew_ceiling 72.0
while {true} {
  set drivers {}
  foreach clock_net [sta::find_all_clk_nets] {
    set net [get_nets [$clock_net getName]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $clock_slew_ceiling} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $worst
    }
  }
  set swapped 0
  dict for {name worst} $drivers {
    set faster [faster_master $name]
    if {$faster eq ""} {
      puts [format "clock net of %s: %.1f ps, no faster cell" $name $worst]
      continue
    }
    [[ord::get_db_block] findInst $name] swapMaster $faster
    puts [format "clock net of %s: %.1f ps, driver to %s" $name $worst [$faster getName]]
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
}

# The cfg_clk chain is sized on the tree's estimates and trimmed on the global routes, but the detailed
# routes put the cfg_clk tree up to 20 ps later again at the crossing registers, and a whole buffer of
# the chain is 33 ps. The crossings are read here on the extracted routes, and chain buffers move to a faster
# threshold voltage, which keeps their footprint and pins, so no wire changes. A swap moves the tree by
# about 5 ps (RVT to LVT) or 11 ps (RVT to SLVT) at SS.
set chain {}
foreach cell [get_cells -quiet cfg_clk_delay*] {
  lappend chain [get_full_name $cell]
}
if {[llength $chain] == 0} {
  error "no cfg_clk delay chain"
}

set centre [crossing_centre]
while {true} {
  set best {}
  set best_centre $centre
  foreach name $chain {
    set faster [faster_master $name]
    if {$faster eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    $inst swapMaster $faster
    set trial [crossing_centre]
    $inst swapMaster $master
    if {abs($trial) < abs($best_centre) - 0.5} {
      set best [list $inst $faster]
      set best_centre $trial
    }
  }
  if {$best eq ""} {
    break
  }
  [lindex $best 0] swapMaster [lindex $best 1]
  puts "cfg_clk chain: [[lindex $best 0] getName] to [[lindex $best 1] getName]"
  set centre $best_centre
}
puts [format "crossings centred at %+.1f ps on the extracted routes" $centre]

