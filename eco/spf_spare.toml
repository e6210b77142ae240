include = "signoff/spf.limits.toml"
design = "build/motion_src/design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

# Release 1.3's routed database with the motion logic's setup margin repaired and the spare clusters
# added by eco/spare.tcl. The function is release 1.3's, so the sources are those of the motion ECO
# and equivalence is proved against the patched RTL's synthesis.
[vars]
flow = "flow"

[files]
synth = "build/$flow/results/ihp-sg13g2/spf/motion/1_2_yosys.v"
odb = "build/$flow/results/ihp-sg13g2/spf/spare/6_final.odb"
gds = "build/$flow/results/ihp-sg13g2/spf/spare/6_final.gds"

# FROZEN LAYOUT
# The ECO starts from release 1.3's final database and may only add cells in free sites and route
# the nets that it changes.
[frozen]
start = "build/$flow/results/ihp-sg13g2/spf/motion/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops: the clock tree check counts their 76 clock pins, which are tied low by the clusters' own tie cells until a change takes a flop (specification, Spare cells). The repair's buffers (motion_margin_*, margin_*) sit on data nets and change no kept item."

# CHANGE TARGETS
# Derived in the run record of the ECO (runs/spare_cells.rst).
[[goal]]
figure = "cells_moved"
max = 0

# 38 clusters of 19 spares and 6 tie cells give 950 cells. The margin repair added 15 stage buffers,
# and the allowance leaves room for the extracted round's buffers and hold cells.
[[goal]]
figure = "cells_added"
max = 1000

# The repair buffers and sizes nothing, so no cell changes size.
[[goal]]
figure = "cells_resized"
max = 0

# The change rewires 15 nets and adds 243. The router moved about 520 neighbours in the first
# spare database, and at most 1,000 of the start's 63,000 nets may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 1000

# POWER
[[goal]]
figure = "power_mw"
max = 46.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# DRC DECKS
# As in signoff/spf.toml: the main rules, as a release of more than 10,000 cells runs them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS NOT IN THE LIMITS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-flop synchronizer in its own domain, for assertion and release"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and by the ECO for its own flops"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "the slave answers every access with OKAY"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is not decoded"
