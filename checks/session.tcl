set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# standard cells at the corner, SRAMs by their typical view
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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {![file readable $::env(PARASITICS)/$corner.spef]} {
  error "no parasitics for $corner in $::env(PARASITICS)"
}
read_spef $::env(PARASITICS)/$corner.spef
set_thread_count 4

# every net with a load must be annotated
# The report lists each driver without parasitics. Drivers without loads (unread inputs, unused
# adder carries and SRAM outputs) are expected there, so only a loaded one fails the session.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set listed {}
set expected 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    error "unread line in the annotation report: $line"
  }
  lappend listed $name
}
if {[llength $listed] != $expected} {
  error "the annotation report lists [llength $listed] drivers of the $expected that it counts"
}
foreach name $listed {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "driver $name of the annotation report is not in the design"
  }
  # an output pin without a net reads back as NULL
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    error "net [get_full_name $net] has $loads loads and no parasitics in $corner.spef"
  }
}
puts "parasitics: [llength $listed] drivers without parasitics, none of them loaded"
