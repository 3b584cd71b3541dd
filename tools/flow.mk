# laypnr runs the flow's OpenROAD steps, gatesyn the synthesis
export OPENROAD_EXE := /usr/local/bin/laypnr
SYNTHESIZE = NUM_CORES=$(NUM_CORES) gatesyn tools/synth.tcl
