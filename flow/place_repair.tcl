# setup repair at placement, ahead of legalisation; hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
