# SETUP REPAIR
# Repair setup right after the electrical repair, while the cells are still unlegalized, so that the
# detailed placement that follows absorbs the new buffers and sizes.
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# SUPPLY PINS
# Connect the supply pins of the buffers that repair added.
global_connect
