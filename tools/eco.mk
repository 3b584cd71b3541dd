# The router's hold repair also pads endpoints that already meet the margin. On the A0 layout that
# took 1,366 hold buffers where 6 mend every endpoint under it, so the ECO pads only those.
ECO_HOLD_REPAIR_ARGS = -hold_missed_only
