# laypnr runs the flow's OpenROAD steps, gatesyn the synthesis
export OPENROAD_EXE := /usr/local/bin/laypnr
SYNTHESIZE = NUM_CORES=$(NUM_CORES) gatesyn tools/synth.tcl

# The tree builder's own limits: 60 ps of slew at the clock pins at SS, which stays under the 60 ps that
# sign-off allows at the typical corner, and 30 ps of skew, which also bounds what it spends on data paths.
# Leaf clusters stay within 15 um, since a 25 um cluster in the crowded matcher routed to 45 fF and 240 ps.
export CTS_ARGS = -max_slew 60 -max_skew 30 -sink_clustering_max_diameter 15

# The placer's second draw, kept since the outline frozen with the matcher's last change. At the outline
# of release 1.2 the flow's final report gave setup +18.4 ps for draw 1 and +21.4 ps for this one, both
# on the palette unit's centroid sums (runs/recovery-1.2.rst).
export GLOBAL_PLACEMENT_ARGS = -random_seed 2
