set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DB_FILE)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
