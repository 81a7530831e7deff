# Timing repair at global route can string a weak buffer along a long wire, and no design repair
# follows it in the stock step, so one runs here on the global route's parasitics.

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
