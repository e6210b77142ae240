# TEST BYPASS NETS
# Case analysis holds test_mode at 0, so electrical repair leaves alone the nets that it gates, though
# they carry the reset pins in scan shift. Repair sees them with the case lifted.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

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
