# the platform gives the M8 and M9 straps no resistance, which stops the drop analysis of the final report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The cfg_clk chain is sized on the tree's estimates and trimmed on the global routes, but the detailed
# routes put the cfg_clk tree up to 20 ps later again at the crossing registers, and a whole buffer of
# the chain is 33 ps. The crossings are read here on the extracted routes, and chain buffers move to a faster
# threshold voltage, which keeps their footprint and pins, so no wire changes. A swap moves the tree by
# about 5 ps (RVT to LVT) or 11 ps (RVT to SLVT) at SS.
source [file join [file dirname [info script]] clock_offset.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_chain_trim.spef
read_spef $::env(RESULTS_DIR)/6_chain_trim.spef

set chain {}
foreach cell [get_cells -quiet cfg_clk_delay*] {
  lappend chain [get_full_name $cell]
}
if {[llength $chain] == 0} {
  error "no cfg_clk delay chain"
}

proc chain_faster {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set faster [dict get {R L L SL SL {}} [regsub {.*_} [$master getName] ""]]
  if {$faster eq ""} {
    return ""
  }
  [ord::get_db] findMaster "[regsub {_[^_]*$} [$master getName] ""]_$faster"
}

set centre [crossing_centre]
while {true} {
  set best {}
  set best_centre $centre
  foreach name $chain {
    set faster [chain_faster $name]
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
