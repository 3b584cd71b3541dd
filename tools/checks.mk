# equivalence of the placed netlist with the RTL, by the equivalence checker
PROVE_EQUIVALENCE = tclsh tools/equiv.tcl

# four-state simulation
SIMULATE_FOUR_STATE = poppy sim --threads $(NUM_CORES) --seed 1
