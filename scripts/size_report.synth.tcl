yosys -import

set flow $::env(FLOW_HOME)
set platform $flow/platforms/ihp-sg13g2
set libraries [list $::env(STDCELL_LIB) $::env(SRAM_LIB)]
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libraries
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top spf \
  -G LANES=$::env(LANES) --blackboxed-module RM_IHPSG13_1P_512x64_c2_bm_bist \
  {*}$::env(RTL_FILES) $platform/cells_clkgate.v
setattr -unset init
hierarchy -check -top spf
source $::env(SPF_ROOT)/flow/synth.tcl
opt_clean -purge

# SYNTHESIS
# The flow's steps, with the hierarchy kept so that every module instance gets its own count.
synth -top spf -run :fine -extra-map $flow/platforms/common/lcu_kogge_stone.v
synth -top spf -run fine: -extra-map $flow/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
techmap -map $platform/cells_latch.v
dfflibmap -liberty $::env(STDCELL_LIB) {*}$dont_use
opt
setundef -zero
set constraints [open $::env(WORK)/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $flow/scripts/abc_area.script -liberty $::env(STDCELL_LIB) -liberty $::env(SRAM_LIB) {*}$dont_use \
  -constr $::env(WORK)/abc.constr -D [expr {round($::env(PERIOD_NS) * 1000)}]
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -q -o $::env(WORK)/hierarchy_stat.txt stat -liberty $::env(STDCELL_LIB) -liberty $::env(SRAM_LIB)

# FLAT NETLIST
# The flow's own netlist of the same RTL, for the total.
design -reset
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries
read_verilog $::env(NETLIST)
hierarchy -top spf
tee -q -o $::env(WORK)/flat_stat.txt stat -liberty $::env(STDCELL_LIB) -liberty $::env(SRAM_LIB)
