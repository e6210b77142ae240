# Run through ORFS's run target on the base variant's routed database. Writes the eco variant's
# 6_1_fill.odb and .sdc, which its final report and GDS stages take up.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# Sign-off's extraction and scaling for every net that stays; new nets get the fitted estimates of
# flow/rc.tcl. scan_en stays free, so that shift paths are repaired too.
source $::env(SPF_ROOT)/flow/extract.tcl
spf_extract $::env(RESULTS_DIR)/6_eco_start.spef
set ::clock_tree_built 1
read_sdc $::env(SPF_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# OPEN THE ROUTED DATABASE
remove_fillers
source $::env(SPF_ROOT)/flow/pre_grt.tcl
global_route -start_incremental

# STATE BEFORE THE EDITS
# The nets whose pins change or move are counted for the log.
proc net_signature {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
array set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins([$net getName]) [net_signature $net]
}

# HOLD CELLS ON FAILING SETUP PATHS
# Hold repair after global route put delay cells into the blend's table multiplexer, where the CSR
# table's short paths needed them, and clk paths through the same gates then missed setup by up to
# 1.1 ns after extraction. The delay cells on the failing paths become plain buffers, and hold is
# repaired again below where setup allows. Removing them instead stops the incremental router.
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set cell [get_full_name $inst]
    if {[string match hold* $cell] && [string match sg13g2_dlygate* [get_property [get_cells $cell] ref_name]]} {
      lappend swapped $cell
    }
  }
}
set swapped [lsort -unique $swapped]
foreach cell $swapped {
  replace_cell [get_cells $cell] sg13g2_buf_1
}
utl::report "Replaced [llength $swapped] hold cells on failing setup paths by buffers."
report_worst_slack -max
report_worst_slack -min

# GATED BRANCHES ON THE ROUTED TREE
# A branch whose registers routing moved more than 0.14 ns from the mean of clk gets a tap of the
# right latency (flow/clock_align.tcl), so that the skew stays within 0.28 ns where the routed tree's
# free registers allow; repair below then times the moved branches. Taps are sought within 800 um,
# because the normalizer slots of lanes 1 to 4 sat 0.3 ns early with no tap of the right latency
# within 400 um.
source $::env(SPF_ROOT)/flow/clock_align.tcl
::spf_align::report_spread "Clock tree as routed"
utl::report "Moved [::spf_align::align clk 0.28 800.0] clock gate taps on the routed tree."

# LONG CLOCK LEAVES
# A register placed far from the rest of its gated branch missed the 150 ps clock slew at the end of
# a 1.1 mm leaf wire, so a register's clock wire longer than 500 um gets a repeater halfway. A clock
# gate's is left: its input may take 2.5 ns of slew, sign-off's clock slew counts the registers' pins,
# and a repeater there made the branches of lanes 8 to 12 and their slots, whose gates the tree stage
# had moved up to nodes 0.5 to 1 mm away, about 0.1 ns late in the second release 1.2 run.
set dbu [$block getDefUnits]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[[$iterm getInst] findITerm Q] eq "NULL"} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) < 500 * $dbu} continue
    set x [expr {($sink_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($sink_y + $driver_y) / 2.0 / $dbu}]
    insert_buffer -load_pins [list [[$iterm getInst] getName]/CLK] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name clock_repeater_$repeaters -net_name clock_repeater_$repeaters
    incr repeaters
  }
}
utl::report "Added $repeaters clock repeaters."

# REPAIR
# Electrical limits first, then setup and hold at both corners, against sign-off's parasitics. Repair
# knows nothing of the wires of the nets that it makes (EST-0027), so it aims at the limits themselves
# and touches only the nets that break them. With the flow's margins it buffered 61 nets of the fourth
# route, and its long-wire buffers came out at up to 480 fF where the routed database had 328 fF at
# worst.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_design -cap_margin 0 -slew_margin 0

# DRIVERS OVER THE CAPACITANCE LIMIT
# repair_design counts the drivers whose extracted load breaks the limit but leaves those whose net it
# can't rebuffer without wire estimates. They are taken two sizes up, where the kit's limit is two or
# four times higher, or get a strong buffer beside them where no larger cell of their function exists.
proc stronger {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${base}_*] {
    if {![regexp {_(\d+)$} [get_name $cell] -> other] || [get_name $cell] ne "${base}_$other"} continue
    if {$other > $size && ($best eq "" || $other < $best_size) && ![get_property $cell dont_use]} {
      set best [get_name $cell]
      set best_size $other
    }
  }
  return $best
}

# Each driver goes two sizes up, or gets a strong buffer beside it where no larger cell of its
# function exists. Returns the numbers sized up and buffered and the instances changed or added.
proc mend_capacitance {violators prefix} {
  set block [ord::get_db_block]
  set upsized 0
  set buffered 0
  set changed {}
  foreach violator $violators {
    lassign $violator name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 981 "No instance $name for a capacitance violation."
    }
    set master [[$inst getMaster] getName]
    set target $master
    for {set step 0} {$step < 2 && [stronger $target] ne ""} {incr step} {
      set target [stronger $target]
    }
    lappend changed [$inst getName]
    if {$target ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr upsized
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -net [[[$inst findITerm $pin] getNet] getName] -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]] \
        -buffer_name ${prefix}_$buffered -net_name ${prefix}_$buffered
      lappend changed ${prefix}_$buffered
      incr buffered
    }
  }
  return [list $upsized $buffered $changed]
}

# Routing every net again below moves each extracted load by up to 9%: a driver within its limit here
# came out at 308 fF against its 300 fF after it, and an sg13g2_inv_1 of the gated release at 302 fF
# from under 278 fF. The drivers are therefore judged with the slow corner's capacitance taken 15%
# higher, and the parasitics are read back as they were.
set start_spef $::env(RESULTS_DIR)/6_eco_start.spef
lassign [mend_capacitance [capacitance_violators $start_spef 1.2880 $::env(RESULTS_DIR)/eco_capacitance.rpt] \
  eco_capacitance] upsized buffered
utl::report "Capacitance: $upsized drivers sized up, $buffered buffered."

# The small buffers that repair made drive wires that it could not see, and one came out at 326 fF
# against its 300 fF limit, so they take the size whose limit is 1.2 pF.
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr resized
  }
}
utl::report "New buffers sized up: $resized"

# Routing everything again costs up to 0.03 ns of setup, and sized-up drivers load their inputs
# more, so setup repair aims at 0.2 ns.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2

# Repair may split the net of an SRAM pin, which then needs a diode of its own.
spf_diodes::place

detailed_placement
check_placement -verbose
global_connect

# ROUTE THE CHANGES
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![info exists pins($name)] || $pins($name) ne [net_signature $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set key [$inst getName]
    if {![info exists placed($key)] || $placed($key) ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    incr rerouted
  }
}
utl::report "The edits changed $rerouted nets."

# Read back into the detailed router, the wires of some unchanged nets (port nets at their pins, ties
# at the SRAM pins) stopped it with DRT-1010, a diagonal step between two paths of one net, although
# the database holds none. Every net is therefore routed again along the global routes that the
# database keeps.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::report "Routing all $destroyed nets again."
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted long port nets break the antenna rule again, so diodes and routing repeat as in the flow.
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# SECOND CAPACITANCE ROUND
# The margin above does not bound every load: a flop's grew by over 15% in the reroute, to 312.1 fF
# against its 300 fF, in the fourth release 1.2 run. The routed result is written and extracted again
# by flow/eco_probe.tcl in a session of its own, which also logs the clock spread, and the drivers are
# judged with 5% margin, since now only the nets of the mended drivers are routed again. The other
# cells are locked while the new and resized ones are legalised, so no other net moves, and the round
# repeats once if its own routing left a driver over.
proc eco_probe {round} {
  set base $::env(RESULTS_DIR)/6_eco_round$round
  write_db $base.odb
  set log $::env(LOG_DIR)/6_eco_round$round.log
  set status [catch {exec env ODB=$base.odb SPEF=$base.spef SCALE=1.176 REPORT=$base.capacitance.rpt \
    OUT=$base.drivers LABEL=[list Capacitance round $round] \
    openroad -exit -no_init -no_splash $::env(SPF_ROOT)/flow/eco_probe.tcl > $log 2>@1} message]
  set file [open $log]
  set text [read $file]
  close $file
  if {$status || ![string match "*ECO PROBE DONE*" $text]} {
    utl::error FLW 992 "The probe of capacitance round $round stopped, see $log: $message"
  }
  foreach line [split $text \n] {
    if {[string match "Capacitance round*" $line]} {
      utl::report $line
    }
  }
  set violators {}
  set file [open $base.drivers]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
      utl::error FLW 993 "Unread line in $base.drivers: $line"
    }
    lappend violators $line
  }
  close $file
  file delete $base.odb
  return $violators
}

for {set round 1} {$round <= 2} {incr round} {
  set violators [eco_probe $round]
  if {![llength $violators]} break

  global_route -start_incremental
  array unset round_pins
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set round_pins([$net getName]) [net_signature $net]
  }
  lassign [mend_capacitance $violators eco_capacitance_round${round}] upsized buffered changed
  utl::report "Capacitance round $round: $upsized drivers sized up, $buffered buffered."

  # New diodes count as changed cells, so that they are legalized and their nets routed again.
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[string match sram_diode_* [$inst getName]]} {
      dict set diodes [$inst getName] 1
    }
  }
  spf_diodes::place
  foreach inst [$block getInsts] {
    if {[string match sram_diode_* [$inst getName]] && ![dict exists $diodes [$inst getName]]} {
      lappend changed [$inst getName]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # The nets of every changed cell and every net whose pins changed are routed again.
  set reroute [dict create]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists round_pins($name)] || $round_pins($name) ne [net_signature $net]} {
      dict set reroute $name $net
    }
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "Capacitance round $round: routing [dict size $reroute] nets again."
  global_route -end_incremental
  detailed_route {*}$route_args
  for {set antenna_round 0} {$antenna_round < 5 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
if {$round > 2} {
  utl::warn FLW 994 "Both capacitance rounds mended drivers; the second round's routing was not probed again."
}

set missing [spf_diodes::missing]
if {[llength $missing]} {
  utl::error FLW 995 "[llength $missing] SRAM pins and driven gates have no antenna diode: [lrange $missing 0 9]"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set out [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $out
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
