# SLEW REPAIR AFTER TIMING REPAIR
# Global route's timing repair resizes and rebuilds logic after its own slew repair, and no later
# step buffers for the limits. At the top that left 36 pins over the 60 ps transition limit at
# SS, up to 151 ps, and in the partition two at 60.6 ps (trial tC). The limits are repaired once
# more on the global routes, the changed cells legalized and their nets routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
# Detailed routing follows these guides
write_guides $::env(RESULTS_DIR)/route.guide
