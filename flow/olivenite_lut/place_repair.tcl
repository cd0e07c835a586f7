# the stock flow repairs no setup before the clock tree. The core reset reaches registers all over the
# die, and one pass leaves its far ends short once cells are legalized, so this runs twice.
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
