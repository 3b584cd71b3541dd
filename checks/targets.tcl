# times in ps, shares and utilization in percent

# the specification's clock-net transition target, in A0 and B0
set clock_slew_limit 80.0

# the specification's target of at most 35% SLVT cells
set slvt_share_limit 35.0

# the specification's 53% routed utilization
set utilization_target 53.0
# one point of the core is about 560 um2, 3% of the routed cells, which the outline fixes before routing
set utilization_tolerance 1.0

# the specification's 1.6:1 outline, height over width
set outline_ratio 1.6
# in percent of the ratio, since a die on the site and row grid comes within one row (0.27 um) of 1.6:1
set outline_ratio_tolerance 0.1

# The specification bounds the skew between core_clk and cfg_clk at the registers of their crossings
# by 30 ps. The layout is held to 20 ps, so that 10 ps of the bar are left to the integration.
set crossing_skew_limit 20.0

# the specification's B0 signal-net transition target
set b0_slew_limit 110.0

# the specification's B0 hold margin
set b0_hold_margin 10.0

# the specification's B0 targets for touched instances and for hold buffers in the standard-cell area
set b0_touched_limit 3.0
set b0_hold_area_limit 10.0

# release 1.2's bound on inverters that only give back a register's stored value behind a QN output
set polarity_inverter_limit 2000
