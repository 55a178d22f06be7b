# setup repair at both corners on the global placement, legalised by the detailed placement that follows
estimate_parasitics -placement
repair_timing_helper -setup
