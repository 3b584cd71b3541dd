set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# one corner a session, because a view written with several corners loaded takes the slow delays
foreach vt {LVT RVT SLVT} {
  foreach {group file} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$file
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DB_FILE)
set ::clock_tree_built 1

# the constraints of one mode, written flat with the port budgets resolved
if {[info exists ::env(SDC_OUT)]} {
  read_sdc $::env(SDC_FILE)
  write_sdc $::env(SDC_OUT)
  exit
}

# The model must not hold the driving cell of the clock and data ports, or every arc carries its
# delay twice once the parent drives the port, so the constraints are read without it.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF_FILE)

set views $::env(VIEW_DIR)
write_timing_model -library_name cataract_$corner $views/cataract_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef $views/cataract.lef
}
