# setup is repaired once on the legal placement, so that the tree starts from a placement that meets timing
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
