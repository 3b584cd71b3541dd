lassign $argv netlist stages work_dir threads
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
file delete -force $work_dir
file mkdir $work_dir/in
set work_dir [file normalize $work_dir]
set inputs $work_dir/in

# slow corner, macros last
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

# reference without the scan outputs, which the RTL ties low
set library_options {}
foreach library $libraries {
  lappend library_options --lib $library
}
exec gatesyn ref --top cataract {*}$library_options --remove-port scan_out --threads $threads \
  --findings $inputs/ref_findings.txt -o $inputs/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# netlist copy with scan_out turned into a wire
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ");" $text]
set header [string range $text 0 $header_end-1]
set ports {}
foreach port [split [string range $header [string first ( $header]+1 end] ,] {
  if {[string trim $port] ne "scan_out"} {
    lappend ports [string trim $port]
  }
}
set body [string range $text $header_end+2 end]
if {![regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;} $body {\1wire\2 scan_out;} body]} {
  error "$netlist declares no scan_out output"
}
set file [open $inputs/netlist.v w]
puts -nonewline $file "[string range $header 0 [string first ( $header]][join $ports ",\n    "]);$body"
close $file

file copy $stages $inputs/stages

# job
set quoted_libraries [join [lmap library $libraries {format '%s' $library}] ", "]
set file [open $work_dir/job.yaml w]
puts $file "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/netlist.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'cataract'
verilog_design2_top: 'cataract'
liberty_files: \[$quoted_libraries\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['core_clk', 'cfg_clk'\]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: \['in/stages'\]
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $file

# only exit 0 is a proof: 1 is a difference, 2 no answer
cd $work_dir
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set status [lindex [dict get $options -errorcode] 2]
  if {$status eq ""} {
    set status 5
  }
  puts stderr "equivalence: not proved, exit $status"
  exit $status
}
puts "equivalence: proved"
