# SLEW REPAIR
# The clock tree moved cells and loaded the nets beside it, so slew and capacitance are mended
# again before timing repair. As at placement, no margin is taken off the limits.
estimate_parasitics -placement
repair_design
