# clock wires are routed on M4 to M7, so they are estimated on M5 rather than by the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Each SRAM is clocked through its own clock gate, which the tree builder takes as one of the register
# tree's gates, so the macro is balanced with the registers. Without the gate a macro's clock pin went on
# a tree of its own, clocked well ahead of the registers, so a macro that is not behind a gate stops here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock of [$inst getName] comes from [$gate getName], not from a clock gate"
  }
}
