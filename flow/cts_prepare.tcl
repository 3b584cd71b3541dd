# clock wires are routed on M4 to M7, so they are estimated on M5 rather than by the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the net before the tree is built, or the tree builder gives the 13 macros
# a tree of their own, clocked well ahead of the registers. cts_repair.tcl hangs them on the register tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net ne "NULL"} {
    puts "sram clock: [$inst getName] leaves [$net getName]"
    $clock_pin disconnect
  }
}
