source checks/targets.tcl

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# An inverter whose input is a flop's QN output only gives back the register's stored value. The
# count includes those that drive logic as well as those that drive other flops.
set flops 0
set restoring 0
set by_reader {flop 0 logic 0 pair 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} {
    continue
  }
  incr flops
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    error "[$inst getName] has no QN pin"
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set reader [$iterm getInst]
    if {![regexp {^(INV|CKINV)} [[$reader getMaster] getName]]} {
      continue
    }
    # an inverter pair that repair put on the net passes QN's own value on, and restores nothing
    set kind pair
    foreach out_iterm [$reader getITerms] {
      if {![$out_iterm isOutputSignal] || [$out_iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out_iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_master [[[$load getInst] getMaster] getName]
        if {[regexp {^(DFF|SDF)} $load_master] && [[$load getMTerm] getName] eq "D"} {
          set kind flop
        } elseif {![regexp {^(INV|CKINV)} $load_master] && $kind ne "flop"} {
          set kind logic
        }
      }
      if {[llength [[$out_iterm getNet] getBTerms]] > 0 && $kind ne "flop"} {
        set kind logic
      }
    }
    dict incr by_reader $kind
    if {$kind ne "pair"} {
      incr restoring
    }
  }
}
if {$flops == 0} {
  error "no flops in $::env(DB_FILE)"
}

puts [format "flops: %d, inverters that restore a stored value: %d (%d feed a flop's data pin, %d logic), and %d inverter pairs not counted" \
  $flops $restoring [dict get $by_reader flop] [dict get $by_reader logic] [dict get $by_reader pair]]
set result [expr {$restoring <= $polarity_inverter_limit ? "PASS" : "FAIL"}]
puts [format "CHECK polarity %s %d inverters restore a register's polarity (limit %d)" \
  $result $restoring $polarity_inverter_limit]
if {$result ne "PASS"} {
  exit 1
}
