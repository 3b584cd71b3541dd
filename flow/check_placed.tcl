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
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]

set block [ord::get_db_block]
set faults 0

proc fault {kind text} {
  puts "$kind: $text"
  incr ::faults
}

# constraints that match nothing
# the func constraints read without a warning, so every warning of the reader counts
foreach line [split $sdc_messages \n] {
  if {[string match -nocase *warning* $line]} {
    fault constraint [string trim $line]
  }
}

# unconstrained endpoints
# The check also lists data pins that only ports under set_max_delay reach (the reset synchronizers'
# first stages and the chain heads). Such a pin counts as constrained when a max path to it is found.
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
set listed 0
set covered 0
foreach line [split $setup_messages \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  if {[string first / $name] >= 0} {
    set endpoint [get_pins -quiet $name]
  } else {
    set endpoint [get_ports -quiet $name]
  }
  set constrained 0
  if {$endpoint ne ""} {
    foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
      if {![$path_end is_unconstrained]} {
        set constrained 1
      }
    }
  }
  if {$constrained} {
    incr covered
  } else {
    fault unconstrained $name
  }
}
puts "endpoints with a max delay alone: $covered"
if {$listed == 0 && [string trim $setup_messages] ne ""} {
  fault unconstrained [string trim $setup_messages]
}

# legal placement
if {[catch {check_placement} message]} {
  fault placement $message
}

# macros: placed, inside the core, apart, signal pins on the tracks of their layer
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault macro "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name reaches outside the core"
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] >= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault macro "$name overlaps [$other getName]"
    }
  }
  set off_track {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -sorted -integer $tracks $centre] < 0} {
      lappend off_track [[$iterm getMTerm] getName]
    }
  }
  if {[llength $off_track] > 0} {
    fault macro "$name has [llength $off_track] pins off their tracks, such as [lindex $off_track 0]"
  }
}

# supply connections
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fault supply "[$net getName]: $message"
    }
  }
}

if {$faults > 0} {
  puts "placed design: $faults faults"
  exit 1
}
puts "placed design: no faults"
