# equivalence of the placed netlist with the RTL, by the equivalence checker
PROVE_EQUIVALENCE = tclsh tools/equiv.tcl

# four-state simulation
SIMULATE_FOUR_STATE = poppy sim --threads $(NUM_CORES) --seed 1

# gate-level simulation of the final netlist, with the cells' timing left out
SIMULATE_NETLIST = poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify
