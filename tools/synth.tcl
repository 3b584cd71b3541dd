set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(NUM_CORES)

# slow corner, LVT first, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}

# the platform's bars, but hold buffers stay for repair; scan flops come in by swap after the floorplan
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# registers as written, so that the RTL check and the scan swap see every one of them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the scan outputs are tied low until the chains are stitched, each by a tie cell of its own
set_tie_cells -per_port

read_rtl -top cataract $rtl_files

read_sdc -read_dir /opt/signoff constraints/func.sdc

# instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
