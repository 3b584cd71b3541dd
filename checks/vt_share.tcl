source checks/targets.tcl

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# logic cells by threshold voltage, from the suffix of the master
# Fillers (decaps among them) and taps have no transistors that switch, so they are not counted,
# nor are the SRAMs.
set counts {L 0 R 0 SL 0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    error "[$inst getName] has a master of no known threshold voltage: [$master getName]"
  }
  dict incr counts $vt
}

set logic [tcl::mathop::+ {*}[dict values $counts]]
if {$logic == 0} {
  error "no logic cells in $::env(DB_FILE)"
}
set share [expr {100.0 * [dict get $counts SL] / $logic}]
puts [format "logic cells: %d LVT, %d RVT, %d SLVT, and %d fillers and taps not counted" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical]

set result [expr {$share <= $slvt_share_limit ? "PASS" : "FAIL"}]
puts [format "CHECK vt_share %s %.1f%% SLVT, %d of %d logic cells (fillers, taps and SRAMs not counted) (limit %.0f%%)" \
  $result $share [dict get $counts SL] $logic $slvt_share_limit]
if {$result ne "PASS"} {
  exit 1
}
