# Run through ORFS's run target with FLOW_VARIANT=spare on release 1.3's final database SPARE_START.
# Writes the spare variant's 6_1_fill.odb and .sdc, which its final report and GDS stages take up.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CONSTRAINTS AND PARASITICS
# The start's sign-off extraction, scaled per corner as sign-off scales it, over the placement's
# estimates, both once the incremental router is open. Without the estimates repair stopped with a
# segmentation fault, and with them taken before the router opened, with EST-0104. Nets that repair
# creates take the estimates until the routed database is extracted again.
set ::clock_tree_built 1
read_sdc $::env(SPF_ROOT)/constraints/func.sdc
source $::env(SPF_ROOT)/flow/rc.tcl
set_propagated_clock [all_clocks]

# OPEN THE ROUTED DATABASE
source $::env(SPF_ROOT)/flow/pre_grt.tcl
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(SPARE_SPEF_SLOW)
read_spef -corner fast $::env(SPARE_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# CELLS OF THE MOTION LOGIC
# The motion ECO's repair named its buffers as the resizer does (rebuffer*, fanout*), so the motion
# logic's own cells are every cell of the start that release 1.2's database SPARE_BASE lacks.
set names $::env(RESULTS_DIR)/release_1_2_cells.txt
if {[catch {exec env ODB=$::env(SPARE_BASE) OUT=$names openroad -exit -no_init -no_splash \
  $::env(SPF_ROOT)/scripts/cell_names.tcl > $::env(LOG_DIR)/6_spare_names.log 2>@1} message]} {
  utl::error FLW 811 "Cannot list release 1.2's cells: $message"
}
set base_cells [dict create]
set file [open $names]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set base_cells $name 1
  }
}
close $file
if {[dict size $base_cells] < 100000} {
  utl::error FLW 812 "$names lists only [dict size $base_cells] cells."
}
set motion_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] && ![string match *fill* [[$inst getMaster] getName]]} {
    dict set motion_cells [string map {\\ {}} $name] 1
  }
}
utl::report "Motion logic: [dict size $motion_cells] cells that release 1.2 lacks."

proc motion_pins {} {
  set cells {}
  foreach cell [get_cells *] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $::motion_cells $name] || [string match motion_* $name]} {
      lappend cells $cell
    }
  }
  return [get_pins -of_objects $cells]
}

# Worst setup slack of the paths that end in or run through the motion logic
proc motion_slack {label} {
  set worst ""
  foreach path [find_timing_paths -through [motion_pins] -path_delay max -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set slack [expr {[$worst slack] * 1e9}]
  utl::report [format "%s: worst motion path %.4f ns, to %s" $label $slack [get_full_name [$worst pin]]]
  return $slack
}

proc report_motion_path {label} {
  puts "MOTION PATH $label"
  report_checks -through [motion_pins] -path_delay max -fields {cap slew fanout} -digits 3
}

set margin_target 0.159
report_motion_path start
motion_slack "Start"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# STATE BEFORE THE EDITS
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

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# LEGAL PLACEMENT
# Every other cell is locked while the given ones are legalised, so that none of the start's cells
# moves.
proc legalise {movable} {
  set moving [dict create]
  foreach inst $movable {
    if {[info exists ::spot($inst)]} {
      lassign $::spot($inst) x y
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
    $inst setPlacementStatus PLACED
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {400 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells and nets that a repair created, renamed with a prefix, and the start's cells that it resized
proc repair_changes {before prefix} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 810 "Repair removed $name, a cell of the start."
    }
  }
  foreach inst $added {
    $inst rename "${prefix}_$::repair_count"
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ![info exists ::pins([[$output getNet] getName])]} {
      [$output getNet] rename "${prefix}_net_$::repair_count"
    }
    incr ::repair_count
  }
  return [list $added $resized]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Holds every cell of the start but the motion logic's
proc hold_start {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::placed($name)] || [dict exists $::motion_cells [string map {\\ {}} $name]]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# STAGE BUFFERS
# Repair by the resizer stops on this routed database: its buffering builds trees from global routes
# that the detailed wires no longer match (RSZ-0074), and pin swaps disconnect held nets (ODB-0372).
# So each slow stage of a path below its aim gets a buffer beside its driver: a stage whose single- or
# double-strength driver takes at least 0.4 ns into a slew of at least 0.45 ns, that is, drives a long
# wire. The driver then loads only the buffer's input, and the buffer drives the wire. Paths are read
# first and buffered after, since the nets that a buffer creates have no wires in this view.
proc slow_stages {paths free} {
  set drivers [dict create]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
        set name [get_full_name [$pin instance]]
        set master [get_property [$pin instance] ref_name]
        set delay [expr {$arrival - $previous}]
        set slew [get_property $pin slew_max]
        set own [dict exists $::motion_cells [string map {\\ {}} $name]]
        set allowed [expr {$free eq "motion" ? $own : !$own}]
        if {$allowed && ![dict exists $::buffered [get_full_name $pin]] && [regexp {_[12]$} $master] \
          && $delay >= 0.4 && $slew >= 0.45} {
          dict set drivers [get_full_name $pin] [list $name $delay $slew]
        }
      }
      set previous $arrival
    }
  }
  return $drivers
}

proc buffer_stages {drivers prefix} {
  set block [ord::get_db_block]
  set added {}
  dict for {pin_name info} $drivers {
    lassign $info name delay slew
    set net [get_nets -of_objects [get_pins $pin_name]]
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 801 "No instance $name for a stage buffer."
    }
    lassign [$inst getLocation] x y
    set buffer "${prefix}_$::repair_count"
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name $buffer -net_name "${prefix}_net_$::repair_count"
    incr ::repair_count
    dict set ::buffered $pin_name 1
    set found ""
    foreach iterm [[[$inst findITerm [lindex [split $pin_name /] end]] getNet] getITerms] {
      set load [$iterm getInst]
      if {[string match ${buffer}* [$load getName]]} {
        set found $load
      }
    }
    if {$found eq ""} {
      utl::error FLW 813 "No buffer $buffer on the net of $pin_name."
    }
    $found rename $buffer
    lappend added $found
    utl::report [format "Stage buffer %s after %s (%.3f ns, slew %.3f ns)" $buffer $pin_name $delay $slew]
  }
  return $added
}

proc paths_below {aim through} {
  if {$through eq "motion"} {
    return [find_timing_paths -through [motion_pins] -path_delay max -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $aim]
  }
  return [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $aim]
}

# MARGIN OF THE MOTION LOGIC
# The last-vector compare of u_motion drives long nets from single-strength gates, which have no
# larger size in the kit. Only the motion logic's own drivers get buffers here, on every path through
# it below 0.35 ns, well above the target. The base's drivers follow below.
set repair_count 0
set buffered [dict create]
set motion_added [buffer_stages [slow_stages [paths_below 0.35 motion] motion] motion_margin]
utl::report "Motion margin: [llength $motion_added] stage buffers."

# BASE PATHS THAT THE MOTION ECO SLOWED
# Rerouting the motion change lengthened wires of release 1.2's reset fan-out and warp field paths,
# which fell from +0.30 and +0.16 ns to +0.03 and +0.05 ns. Their cells stay held in size and place,
# and buffers on their slow stages bring every path below 0.2 ns back to the base's margin.
set base_added [buffer_stages [slow_stages [paths_below 0.2 all] base] margin]
utl::report "Base margin: [llength $base_added] stage buffers."

# Buffers go to the free sites nearest their drivers.
array set spot {}
set repaired [concat $motion_added $base_added]
foreach inst $repaired {
  set spot($inst) [location $inst]
}
if {[llength $repaired]} {
  legalise $repaired
}

# SPARE CLUSTERS
# Each cluster's cells start in rows around the planned centre and are legalised into the free sites
# nearest it, with every other cell locked.
proc read_csv {path} {
  set file [open $path]
  set rows {}
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend rows [split $line ,]
  }
  close $file
  return [lrange $rows 1 end]
}

set kinds [read_csv $::env(SPF_ROOT)/eco/spare_cells.csv]
set clusters [read_csv $::env(SPF_ROOT)/eco/spare_clusters.csv]
set spares [dict create]
set spare_cells {}
foreach cluster $clusters {
  lassign $cluster name region x_um y_um
  set centre [list [expr {$x_um * $dbu}] [expr {$y_um * $dbu}]]
  set slot 0
  foreach kind $kinds {
    lassign $kind label master_name count inputs
    if {$label eq "tie"} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 803 "No master $master_name for the spare cells."
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${name}_${label}_$index"]
      if {$inst eq "NULL"} {
        utl::error FLW 804 "Cannot create ${name}_${label}_$index."
      }
      set column [expr {$slot % 5 - 2}]
      set row [expr {$slot / 5 - 2}]
      set spot($inst) [list [expr {[lindex $centre 0] + $column * 8 * $dbu}] [expr {[lindex $centre 1] + $row * 3.78 * $dbu}]]
      dict lappend spares $name $inst
      lappend spare_cells $inst
      incr slot
    }
  }
}
legalise $spare_cells

# TIE CELLS
# Every spare input, clock and reset pins included, is tied low by a tie cell of its own cluster,
# eight pins to a tie, in the order of the pins' places from west to east.
set tie_cells {}
set tie_nets {}
foreach cluster $clusters {
  set name [lindex $cluster 0]
  set inputs {}
  foreach inst [dict get $spares $name] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs [list {*}[location $inst] $iterm]
      }
    }
  }
  set inputs [lmap entry [lsort -integer -index 0 $inputs] {lindex $entry 2}]
  set tie_master [$db findMaster sg13g2_tielo]
  for {set first 0; set index 0} {$first < [llength $inputs]} {incr first 8; incr index} {
    set group [lrange $inputs $first [expr {$first + 7}]]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie_$index"]
    set net [odb::dbNet_create $block "${name}_tie_net_$index"]
    if {$tie eq "NULL" || $net eq "NULL"} {
      utl::error FLW 805 "Cannot create ${name}_tie_$index."
    }
    [$tie findITerm L_LO] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    set spot($tie) [centroid [lmap iterm $group {location [$iterm getInst]}]]
    lappend tie_cells $tie
    lappend tie_nets $net
    dict lappend spares $name $tie
  }
}
legalise $tie_cells
global_connect

# A dont_touch cell takes no supply connection, so the spares are marked only once connected.
foreach inst [concat $spare_cells $tie_cells] {
  $inst setDoNotTouch 1
}
utl::report "Spare cells: [llength $clusters] clusters, [llength $spare_cells] spares, [llength $tie_cells] tie cells."

# ROUTE THE CHANGES
# Nets whose pins changed, or whose cells moved or changed size, lose their wires and are routed
# again with the new nets. Every other net keeps its wires.
proc changed_nets {} {
  set changed {}
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists ::pins($name)]} {
      incr added
      continue
    }
    set moved [expr {$::pins($name) ne [net_signature $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]
      if {[info exists ::placed($key)] && $::placed($key) ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        set moved 1
      }
    }
    if {$moved} {
      lappend changed $net
    }
  }
  return [list $changed $added]
}

lassign [changed_nets] rerouted added_nets
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Routing $added_nets new nets and [llength $rerouted] changed nets of release 1.3."
set listing [open $::env(RESULTS_DIR)/spare_rerouted.txt w]
foreach net $rerouted {
  puts $listing [$net getName]
}
close $listing

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/spare_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# PROBE OF THE ROUTED DATABASE
# The routed database is extracted in a session of its own by the motion ECO's probe, which also
# lists the clock drivers whose registers come within 5 ps of the 150 ps clock slew at typical.
proc probe {round} {
  set base $::env(RESULTS_DIR)/6_spare_probe$round
  write_db $base.odb
  set log $::env(LOG_DIR)/6_spare_probe$round.log
  set status [catch {exec env ODB=$base.odb SPEF=$base.spef OUT=$base.drivers LIMIT=0.150 MARGIN=0.005 \
    openroad -exit -no_init -no_splash $::env(SPF_ROOT)/eco/motion_probe.tcl > $log 2>@1} message]
  set file [open $log]
  set text [read $file]
  close $file
  if {$status || ![string match "*MOTION PROBE DONE*" $text]} {
    utl::error FLW 806 "The probe $round stopped, see $log: $message"
  }
  foreach line [split $text \n] {
    if {[string match "Clock slew*" $line]} {
      utl::report $line
    }
  }
  file delete $base.odb
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $base.$corner.spef
    exec sed "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
      utl::error FLW 807 "$scaled has no capacitance unit line to scale."
    }
    read_spef -corner $corner $scaled
  }
  set file [open $base.drivers]
  set drivers [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] ""]
  close $file
  return $drivers
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set drivers [probe 1]
report_motion_path "routed, extracted"
set motion_worst [motion_slack "Routed and extracted"]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# ROUND ON THE EXTRACTED DATABASE
# Only what the change broke is repaired: setup or hold below zero, a motion path below the target,
# or a slew, capacitance or clock slew miss. The start's cells stay held.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set electrical [electrical_violations]
utl::report [format "Extracted: setup %.4f ns, hold %.4f ns, %d electrical misses, %d clock drivers near the limit" \
  [expr {$worst_setup * 1e9}] [expr {$worst_hold * 1e9}] $electrical [llength $drivers]]
if {[llength $drivers]} {
  utl::error FLW 808 "Clock drivers near the slew limit after the change: [join $drivers {, }]"
}
if {$worst_setup < 0 || $worst_hold < 0 || $motion_worst < $margin_target || $electrical} {
  global_route -start_incremental
  array unset pins
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins([$net getName]) [net_signature $net]
  }
  array unset placed
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set round_added [buffer_stages [slow_stages [paths_below $margin_target motion] motion] motion_margin]
  lappend round_added {*}[buffer_stages [slow_stages [paths_below 0.0 all] base] margin]
  set before [cell_masters]
  set held [hold_start]
  if {$electrical} {
    repair_design -cap_margin 10 -slew_margin 10
  }
  if {$worst_hold < 0} {
    repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -skip_pin_swap
  }
  release $held
  lassign [repair_changes $before margin_round] repaired round_resized
  lappend round_added {*}$repaired
  utl::report "Extracted round: [llength $round_added] cells added, [llength $round_resized] resized."
  array unset spot
  foreach inst [concat $round_added $round_resized] {
    set spot($inst) [location $inst]
  }
  if {[llength $round_added] + [llength $round_resized]} {
    legalise [concat $round_added $round_resized]
    global_connect
  }
  lassign [changed_nets] round_nets round_new
  foreach net $round_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "Extracted round: routing $round_new new nets and [llength $round_nets] changed nets."
  global_route -end_incremental
  detailed_route {*}$route_args
  for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  set drivers [probe 2]
  motion_slack "After the extracted round"
  report_worst_slack -max
  report_worst_slack -min
  if {[llength $drivers]} {
    utl::warn FLW 809 "Clock drivers still within 5 ps of the slew limit: [join $drivers {, }]"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::report "SPARE ECO DONE"
