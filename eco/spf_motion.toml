include = "signoff/spf.limits.toml"
design = "build/motion_src/design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

# Revision 1: release 1.2's routed database with the MOTION register added by eco/motion.tcl. The
# sources are release 1.2's with eco/motion.patch applied by make in build/motion_src.
[vars]
flow = "flow"

[files]
synth = "build/$flow/results/ihp-sg13g2/spf/motion/1_2_yosys.v"
odb = "build/$flow/results/ihp-sg13g2/spf/motion/6_final.odb"
gds = "build/$flow/results/ihp-sg13g2/spf/motion/6_final.gds"

# FROZEN LAYOUT
# The ECO starts from release 1.2's final database and may only add cells in free sites and route the
# nets that it changes.
[frozen]
start = "build/$flow/results/ihp-sg13g2/spf/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["motion_*", "u_motion.*", "u_outp.u_blend.row_end_q[4]_reg", "u_outp.u_blend.table_index3_q[4]_reg"]
reason = "the ECO's own cells: the MOTION registers of u_motion join the clock tree on new leaves (motion_*_leaf_*, motion_*_branch_*); and the reroute pushed the clock slew of release 1.2's blend leaf clock_leaf_17360 (850 um of wire, 149.7 ps of the 150 ps limit in release 1.2) to 155 ps, so its two far registers, row_end_q[4] and table_index3_q[4], move to a new leaf beside them, motion_split_leaf_0 (runs/motion_eco.rst)"

# CHANGE TARGETS
# Derived in the run record of the ECO: no existing cell moves, the ECO adds at most twice the cells
# that synthesis gives the changed logic, and it routes only the nets that the change touches.
[[goal]]
figure = "cells_moved"
max = 0

# The changed logic synthesizes to 862 cells without ABC's buffers (motion_delta_stat.txt of the
# build), so at most 1,724 cells may be added, clock leaves, ties, scan enable buffers and repair
# included.
[[goal]]
figure = "cells_added"
max = 1724

# The change itself touches about 95 of release 1.2's nets; the router moves neighbours of the new
# wires as well, 1,783 nets in the first ECO database. At most 4% of the start's 63,000 nets may be
# routed again, where a full reroute would count every one.
[[goal]]
figure = "nets_rerouted"
max = 2500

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
