read_db $::env(DB_FILE)

# taps, fillers and end caps carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [string match CORE_WELLTAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
