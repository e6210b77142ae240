# Run through ORFS's run target with FLOW_VARIANT=motion. Adds the MOTION logic of eco/motion_delta.sv,
# synthesized into MOTION_DELTA (yosys JSON), to release 1.2's final database MOTION_START, and writes
# the motion variant's 6_1_fill.odb and .sdc, which its final report and GDS stages take up.
package require json

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MOTION_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CONSTRAINTS AND PARASITICS
# Every net takes the placement's wire estimate, new nets included. Nothing is extracted in this
# session, since extraction here rewrote routed wires in the base ECO. With the start's extracted
# parasitics read as well, the timer gave the new nets no wires at all, and the third ECO database
# missed setup by 0.82 ns at sign-off on gates that drive 400 um of wire.
set ::clock_tree_built 1
read_sdc $::env(SPF_ROOT)/constraints/func.sdc
source $::env(SPF_ROOT)/flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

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

# OPEN THE ROUTED DATABASE
# The incremental global router follows every edit from here on. Fill cells are placed again at the end,
# where the new cells leave room.
source $::env(SPF_ROOT)/flow/pre_grt.tcl
remove_fillers
global_route -start_incremental

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 701 "Release 1.2 has no instance $name."
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 702 "$name/$pin is not connected."
  }
  return $net
}

proc location {object} {
  lassign [$object getLocation] x y
  return [list $x $y]
}

proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# SOURCES OF THE DELTA'S INPUTS
# Each input of eco/motion_delta.sv is a register output or a net of release 1.2, as the module's
# comments give them. The rdata inputs are the nets that feed the read data registers now; those
# registers take the delta's outputs in their place.
proc rdata_register {bit} {
  if {$bit < 16} {
    return "u_csr.rdata_q\[$bit\]_reg"
  }
  return "u_csr.rdata\[$bit\]\$_SDFF_PP0_"
}

set sources [dict create]
dict set sources reset [pin_net {u_rst_sync.g_copy[3].reset_q_reg} Q]
dict set sources norm_valid [pin_net u_corr.u_norm.wr_valid_q_reg Q]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set sources "write_dx $bit" [pin_net "u_corr.u_norm.wr_dx_q\[$bit\]_reg" Q]
  dict set sources "write_dy $bit" [pin_net "u_corr.u_norm.wr_dy_q\[$bit\]_reg" Q]
  dict set sources "block_row $bit" [pin_net "u_corr.block_row_q\[$bit\]_reg" Q]
  dict set sources "frame_bands $bit" [pin_net "u_frames.frame_q\[0\]\[[expr {$bit + 4}]\]_reg" Q]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set sources "phase $bit" [pin_net "u_corr.phase_q\[$bit\]_reg" Q]
  dict set sources "job_column $bit" [pin_net "u_corr.job_bx_q\[$bit\]_reg" Q]
}
dict set sources skip [pin_net u_corr.skip_q_reg Q]
dict set sources job_bottom [pin_net u_corr.job_bottom_q_reg Q]
dict set sources frame_done [pin_net u_outp.u_out.frame_done_reg Q]
# The read address comes from the buffer behind each port, so that the port keeps its one load.
for {set bit 2} {$bit < 8} {incr bit} {
  set port_net [[$block findBTerm "csr_araddr\[$bit\]"] getNet]
  set port_loads [lsearch -all -inline -exact [lmap iterm [$port_net getITerms] {$iterm getIoType}] INPUT]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {[llength [$port_net getITerms]] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    utl::error FLW 722 "csr_araddr\[$bit\] does not drive one input buffer."
  }
  dict set sources "araddr $bit" [[$buffer findITerm X] getNet]
}
set rewired {}
foreach {port first last} {read_low 0 11 read_high 16 27} {
  for {set bit $first} {$bit <= $last} {incr bit} {
    dict set sources "$port $bit" [pin_net [rdata_register $bit] D]
  }
}

# DELTA NETLIST
set file [open $::env(MOTION_DELTA)]
set delta [dict get [json::json2dict [read $file]] modules spf_motion_delta]
close $file

# Each bit of an input port, as "name index" with the port's own numbering; output bits are new nets
set bit_name [dict create]
dict for {port attributes} [dict get $delta ports] {
  if {[dict get $attributes direction] ne "input"} continue
  set bits [dict get $attributes bits]
  set offset 0
  if {[dict exists $delta netnames $port attributes]} {
    set attributes_of_name [dict get $delta netnames $port]
    if {[dict exists $attributes_of_name offset]} {
      set offset [dict get $attributes_of_name offset]
    }
  }
  set width [llength $bits]
  for {set index 0} {$index < $width} {incr index} {
    set label [expr {$width == 1 ? $port : "$port [expr {$index + $offset}]"}]
    dict set bit_name [lindex $bits $index] $label
  }
}

# Buffers that ABC left are joined out, as the flow removes them after synthesis, and the tie cell
# becomes a constant that groups of tie cells below drive.
set alias [dict create]
set constant_high {}
dict for {name cell} [dict get $delta cells] {
  set type [dict get $cell type]
  set connections [dict get $cell connections]
  if {[string match sg13g2_buf_* $type]} {
    dict set alias [lindex [dict get $connections X] 0] [lindex [dict get $connections A] 0]
  } elseif {$type eq "sg13g2_tiehi"} {
    dict set alias [lindex [dict get $connections L_HI] 0] 1
  } elseif {$type eq "sg13g2_tielo"} {
    dict set alias [lindex [dict get $connections L_LO] 0] 0
  }
}
proc resolve {bit} {
  while {[dict exists $::alias $bit]} {
    set bit [dict get $::alias $bit]
  }
  return $bit
}

# NEW CELLS
# Registers keep the names that synthesis gives them, which a synthesis of the whole patched RTL gives
# too; gates are numbered. Each flop is placed as its scan twin.
set new_insts {}
set new_nets [dict create]
set registers {}
set ties {}
set gate_count 0
set delta_cells 0
proc bit_net {bit} {
  set bit [resolve $bit]
  if {$bit in {0 1}} {
    return $bit
  }
  if {[dict exists $::bit_name $bit]} {
    set label [dict get $::bit_name $bit]
    if {[dict exists $::sources $label]} {
      return [dict get $::sources $label]
    }
    return "port $label"
  }
  if {![dict exists $::new_nets $bit]} {
    set net [odb::dbNet_create $::block "motion_net_$bit"]
    if {$net eq "NULL"} {
      utl::error FLW 703 "Cannot create net motion_net_$bit."
    }
    dict set ::new_nets $bit $net
  }
  return [dict get $::new_nets $bit]
}

set clock_groups [dict create clk {} write_clk {} status_clk {}]
set outputs [dict create]
dict for {name cell} [dict get $delta cells] {
  set type [dict get $cell type]
  if {[string match sg13g2_buf_* $type] || [string match sg13g2_tie* $type]} continue
  incr delta_cells
  set flop [string match sg13g2_df* $type]
  if {$flop} {
    set master_name [string map {sg13g2_df sg13g2_sdf} $type]
    set inst_name [escaped $name]
  } else {
    set master_name $type
    set inst_name motion_gate_$gate_count
    incr gate_count
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 704 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 705 "Cannot create $inst_name."
  }
  lappend new_insts $inst
  if {$flop} {
    lappend registers $inst
  }
  dict for {pin bits} [dict get $cell connections] {
    set net [bit_net [lindex $bits 0]]
    set iterm [$inst findITerm $pin]
    if {$net eq "1" && $pin eq "RESET_B"} {
      lappend ties $iterm
    } elseif {$net in {0 1}} {
      utl::error FLW 706 "$name/$pin is tied to $net, which the ECO does not expect."
    } elseif {[string match "port *" $net]} {
      set label [lrange $net 1 end]
      if {$label in {clk write_clk status_clk} && $pin eq "CLK"} {
        dict lappend clock_groups $label $inst
      } else {
        utl::error FLW 707 "$name/$pin reads [lrange $net 1 end], which has no source in release 1.2."
      }
    } else {
      $iterm connect $net
    }
  }
}

# Outputs drive the read data registers in place of their old nets.
dict for {port attributes} [dict get $delta ports] {
  if {[dict get $attributes direction] ne "output"} continue
  set bits [dict get $attributes bits]
  set offset [expr {$port eq "motion_high" ? 16 : 0}]
  for {set index 0} {$index < [llength $bits]} {incr index} {
    set net [bit_net [lindex $bits $index]]
    if {$net in {0 1} || [string match "port *" $net] || ![dict exists $new_nets [resolve [lindex $bits $index]]]} {
      utl::error FLW 708 "$port bit $index is not driven by a gate of the delta."
    }
    set data [[find_inst [rdata_register [expr {$index + $offset}]]] findITerm D]
    $data disconnect
    $data connect $net
    lappend rewired [rdata_register [expr {$index + $offset}]]
  }
}
utl::report "Delta: $delta_cells cells from synthesis, [llength $registers] registers, $gate_count gates,\
  [dict size $new_nets] nets, [llength $rewired] read data registers rewired."

# INPUT BUFFERS
# Each net of release 1.2 that feeds the delta takes one new buffer beside its driver, which drives the
# delta's loads. Repair below may then rebuild every long net of the change without touching a net of
# release 1.2. A net that already drives the kit's limit of eight hands the load with the most setup
# slack over to the buffer as well. The read data nets are left: their one load is the new gate beside
# the register.
array set fixed {}
set input_buffers 0
set handed {}
dict for {label source} $sources {
  if {[string match read_* $label]} continue
  set loads {}
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set driver_inst [[$source getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "motion_input_$input_buffers"]
  set net [odb::dbNet_create $block "motion_input_${input_buffers}_net"]
  incr input_buffers
  lappend new_insts $buffer
  set fixed($buffer) [location $driver_inst]
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  if {[fanout $source] > 8} {
    set best ""
    foreach iterm [$source getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] eq $buffer} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      if {$best eq "" || $slack > $best_slack} {
        set best $iterm
        set best_slack $slack
      }
    }
    $best disconnect
    $best connect $net
    lappend handed "[[$best getInst] getName]/[[$best getMTerm] getName] ($best_slack ns)"
  }
}
utl::report "Input buffers: $input_buffers, loads handed over from full nets: [join $handed {, }]"

# PLACEMENT TARGETS
# The accumulator and the queue go beside the normalizer's vector registers, MOTION and its read
# pointer beside the status counter, whose gated branch clocks them. Gates settle at the mean of the
# pins they connect to, over nets of up to 16 pins.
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

proc inst_points {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend points [location $inst]
    }
  }
  if {![llength $points]} {
    utl::error FLW 709 "No instance matches $pattern."
  }
  return $points
}

set vector_anchor [centroid [concat [inst_points {u_corr.u_norm.wr_d[xy]_q*}] [inst_points {u_corr.u_norm.wr_valid_q*}]]]
set status_anchor [centroid [inst_points {u_status.count_q*}]]
array set anchor {}
foreach group {clk write_clk} {
  foreach inst [dict get $clock_groups $group] {
    set anchor($inst) $vector_anchor
  }
}
foreach inst [dict get $clock_groups status_clk] {
  set anchor($inst) $status_anchor
}
if {[array size anchor] != [llength $registers]} {
  utl::error FLW 710 "[array size anchor] of [llength $registers] registers have a known clock."
}

array set position {}
foreach inst $new_insts {
  if {[info exists fixed($inst)]} {
    set position($inst) $fixed($inst)
  } elseif {[info exists anchor($inst)]} {
    set position($inst) $anchor($inst)
  } else {
    set position($inst) [centroid [list $vector_anchor $status_anchor]]
  }
}

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::position($inst)]} {
    return $::position($inst)
  }
  return [location $inst]
}

for {set round 0} {$round < 60} {incr round} {
  foreach inst $new_insts {
    if {[info exists fixed($inst)]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {![llength $others] || [llength $others] > 15} continue
      lappend points [centroid [lmap other $others {pin_point $other}]]
    }
    if {[info exists anchor($inst)]} {
      lappend points {*}[lrepeat [expr {max(1, [llength $points])}] $anchor($inst)]
    }
    if {[llength $points]} {
      set position($inst) [centroid $points]
    }
  }
}

# Groups of at most eight, by halving the set across the longer side of its spread until each part
# is small enough
proc clusters {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set points [lmap inst $insts {list {*}$::position($inst) $inst}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  # The first half is a whole number of groups, so that no group is left small.
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {min([llength $sorted] - 1, (($groups + 1) / 2) * $size)}]
  return [concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]]
}

proc new_cell {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 711 "Cannot create $name."
  }
  set ::position($inst) $point
  lappend ::new_insts $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 712 "Cannot create net $name."
  }
  return $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# LEGAL PLACEMENT
# Every cell of release 1.2 is locked while the new ones are legalised, so that none of them moves.
# The delta's cells are placed first; the clock leaves, ties and scan enable buffers then go to the
# registers' legal places, and are legalised in turn with the delta's cells locked as well.
proc legalise {movable} {
  foreach inst $movable {
    if {[info exists ::position($inst)]} {
      lassign $::position($inst) x y
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
    $inst setPlacementStatus PLACED
  }
  set moving [dict create]
  foreach inst $movable {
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
  foreach inst $movable {
    set ::position($inst) [location $inst]
  }
}

legalise $new_insts
set placed_count [llength $new_insts]

# CLOCK LEAVES
# The tree below a root is walked through its buffers. A leaf net drives registers; the new registers
# get leaves of the same buffer as the branch's own, in groups of eight (the kit's fanout limit), on
# the nearest net that already drives leaves and has room, or else on a new buffer of that net's
# driver's kind, hung from the nearest net one level up with room. So every new register sits as many
# buffers below the root as its neighbours.
proc tree {root} {
  set nets [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set children {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend children [list $inst [$output getNet]]
          lappend queue [$output getNet]
        }
      } elseif {[$inst findITerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    dict set nets $net [list $children $registers]
  }
  return $nets
}

proc leaf_parents {nets} {
  set parents {}
  set grandparents {}
  dict for {net info} $nets {
    foreach child [lindex $info 0] {
      lassign $child inst output
      if {[lindex [dict get $nets $output] 1] > 0} {
        lappend parents $net
        break
      }
    }
  }
  dict for {net info} $nets {
    foreach child [lindex $info 0] {
      lassign $child inst output
      if {$output in $parents} {
        lappend grandparents $net
        break
      }
    }
  }
  return [list [lsort -unique $parents] [lsort -unique $grandparents]]
}

proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {0 0}
  }
  return [location [$driver getInst]]
}

# Returns the buffer kind of the children of a net that drive leaves.
proc child_master {nets net} {
  foreach child [lindex [dict get $nets $net] 0] {
    lassign $child inst output
    return [[$inst getMaster] getName]
  }
  utl::error FLW 713 "[$net getName] drives no buffer."
}

proc nearest_with_room {candidates point need} {
  set best ""
  foreach net $candidates {
    if {8 - [fanout $net] < $need} continue
    set cost [distance [driver_point $net] $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set clock_cells 0
proc hang_registers {label root registers} {
  set nets [tree $root]
  lassign [leaf_parents $nets] parents grandparents
  if {![llength $parents]} {
    utl::error FLW 714 "The tree below [$root getName] has no leaves."
  }
  set leaf_master [child_master $nets [lindex $parents 0]]
  set groups [clusters $registers 8]
  set pending {}
  foreach group $groups {
    set point [centroid [lmap inst $group {set ::position($inst)}]]
    set leaf [new_cell $leaf_master "motion_${label}_leaf_$::clock_cells" $point]
    set net [new_net "motion_${label}_leaf_${::clock_cells}_net"]
    incr ::clock_cells
    [$leaf findITerm X] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    set parent [nearest_with_room $parents $point 1]
    if {$parent ne "" && [distance [driver_point $parent] $point] < 150 * $::dbu} {
      [$leaf findITerm A] connect $parent
    } else {
      lappend pending $leaf
    }
  }
  # Leaves without a near parent get new parents of eight.
  if {[llength $pending]} {
    if {![llength $grandparents]} {
      utl::error FLW 715 "The tree below [$root getName] has no level above its leaf parents."
    }
    set parent_master [[[[lindex $parents 0] getFirstOutput] getInst] getMaster]
    foreach group [clusters $pending 8] {
      set point [centroid [lmap inst $group {set ::position($inst)}]]
      set buffer [new_cell [$parent_master getName] "motion_${label}_branch_$::clock_cells" $point]
      set net [new_net "motion_${label}_branch_${::clock_cells}_net"]
      incr ::clock_cells
      [$buffer findITerm X] connect $net
      foreach leaf $group {
        [$leaf findITerm A] connect $net
      }
      set grandparent [nearest_with_room $grandparents $point 1]
      if {$grandparent eq ""} {
        utl::error FLW 716 "No net above the leaf parents of [$root getName] has room for another branch."
      }
      [$buffer findITerm A] connect $grandparent
      utl::report "Clock $label: new branch [$buffer getName] on [$grandparent getName] for [llength $group] leaves."
    }
  }
  utl::report "Clock $label: [llength $registers] registers on [llength $groups] new leaves of $leaf_master."
}

# The accumulator and the write pointer load on vector writes and on the reset, which no gate's
# enable holds together, so they take the free clk tree. The queue entries load only on vector writes,
# so they take the vector store's gated branch, and MOTION and the read pointer, which load on the
# output's frame end and on the reset, the status unit's.
hang_registers free [[$block findBTerm clk] getNet] [dict get $clock_groups clk]
hang_registers vectors [pin_net u_outp.u_vectors.u_gate_write.u_cell GCLK] [dict get $clock_groups write_clk]
hang_registers status [pin_net u_status.u_gate_status.u_cell GCLK] [dict get $clock_groups status_clk]

# TIE CELLS
# Each new register's reset pin is held high, by a tie cell for each eight, as the flow ties its own.
set tie_count 0
foreach group [clusters [lmap iterm $ties {$iterm getInst}] 8] {
  set tie [new_cell sg13g2_tiehi "motion_tie_high_$tie_count" [centroid [lmap inst $group {set ::position($inst)}]]]
  set net [new_net "motion_tie_high_net_$tie_count"]
  [$tie findITerm L_HI] connect $net
  foreach inst $group {
    [$inst findITerm RESET_B] connect $net
  }
  incr tie_count
}
utl::report "Tie cells: $tie_count for [llength $ties] reset pins."

# SCAN ENABLE
# The scan enable reaches the new registers through a buffer for each eight, each on the nearest net
# of the scan enable's tree with room; repair below splits any net that this fills past its limit.
set enable_nets [dict keys [tree [[$block findBTerm scan_en] getNet]]]
set enable_count 0
foreach group [clusters $registers 8] {
  set point [centroid [lmap inst $group {set ::position($inst)}]]
  set buffer [new_cell sg13g2_buf_2 "motion_scan_enable_$enable_count" $point]
  set net [new_net "motion_scan_enable_net_$enable_count"]
  [$buffer findITerm X] connect $net
  foreach inst $group {
    [$inst findITerm SCE] connect $net
  }
  set source [nearest_with_room $enable_nets $point 1]
  if {$source eq ""} {
    utl::error FLW 717 "No net of the scan enable's tree has room."
  }
  [$buffer findITerm A] connect $source
  incr enable_count
}
utl::report "Scan enable: $enable_count buffers for [llength $registers] registers."

# SCAN CHAINS
# Each chain is traced from its scan input through the scan data pins, across any buffer. The new
# registers, all on clk, are shared out over chains 0 to 6 so that their lengths stay within one
# register, from south to north as the chains' bands run, and each share goes into its chain where
# it lengthens the chain's wire least, never between the stages of a reset synchronizer.
# Scan data pins and scan outputs that a net reaches through buffers, inverters and lockup latches,
# each as {kind object latched}
proc reach_scan {net latched depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $latched]
    }
  }
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $latched]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[reach_scan $next $latched [expr {$depth + 1}]]
      }
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[reach_scan $next $latched [expr {$depth + 1}]]
      }
    } elseif {[regexp {^sg13g2_dl} $master] && $pin eq "D"} {
      set next [[$inst findITerm Q] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[reach_scan $next 1 [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# A chain as {register net_at_its_scan_input latched} from its scan input to its scan output
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set steps {}
  while {1} {
    set found [reach_scan $net 0 0]
    if {[llength $found] != 1} {
      utl::error FLW 718 "Chain $chain reaches [llength $found] scan inputs or outputs from [$net getName]."
    }
    lassign [lindex $found 0] kind object latched
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        utl::error FLW 720 "Chain $chain ends at $object."
      }
      return $steps
    }
    lappend steps [list $object [[$object findITerm SCD] getNet] $latched]
    if {[llength $steps] > 5000} {
      utl::error FLW 721 "Chain $chain does not end."
    }
    set net [[$object findITerm Q] getNet]
  }
}

set lengths {}
for {set chain 0} {$chain < 7} {incr chain} {
  set steps($chain) [trace_chain $chain]
  lappend lengths [llength $steps($chain)]
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $registers]}]
set base [expr {$total / 7}]
set extra [expr {$total % 7}]
# The chains that are longest already take the extra register first.
set order [lsort -integer -decreasing -index 1 [lmap chain {0 1 2 3 4 5 6} {list $chain [lindex $lengths $chain]}]]
foreach entry $order {
  lassign $entry chain length
  set target [expr {$base + ($extra > 0 ? 1 : 0)}]
  if {$extra > 0} {
    incr extra -1
  }
  set share($chain) [expr {$target - $length}]
  if {$share($chain) < 0} {
    utl::error FLW 719 "Chain $chain is already longer than its share allows."
  }
}

set by_height [lsort -real -index 1 [lmap inst $registers {list {*}$::position($inst) $inst}]]
set first 0
for {set chain 0} {$chain < 7} {incr chain} {
  set part [lmap entry [lrange $by_height $first [expr {$first + $share($chain) - 1}]] {lindex $entry 2}]
  incr first $share($chain)
  if {![llength $part]} continue

  # The share runs west to east, or east to west, whichever starts nearer the splice.
  set west [lsort -real -index 0 [lmap inst $part {list {*}$::position($inst) $inst}]]
  set best ""
  set chain_steps $steps($chain)
  for {set index 1} {$index < [llength $chain_steps]} {incr index} {
    lassign [lindex $chain_steps $index] next net latched
    set previous [lindex [lindex $chain_steps $index-1] 0]
    if {$latched || [string match *sync* [$previous getName]] || [string match *sync* [$next getName]]} continue
    set from [driver_point $net]
    set to [location $next]
    foreach direction {east west} {
      set ordered [expr {$direction eq "east" ? $west : [lreverse $west]}]
      set head [lrange [lindex $ordered 0] 0 1]
      set tail [lrange [lindex $ordered end] 0 1]
      set cost [expr {[distance $from $head] + [distance $tail $to] - [distance $from $to]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $ordered]
        set best_cost $cost
      }
    }
  }
  lassign $best index ordered
  lassign [lindex $chain_steps $index] next net latched
  set scan_data [$next findITerm SCD]
  $scan_data disconnect
  set previous_net $net
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
  }
  $scan_data connect $previous_net
  utl::report [format "Scan chain %d: %d registers before %s, %.0f um more wire" $chain [llength $part] \
    [$next getName] [expr {double($best_cost) / $dbu}]]
}

# The chains as they now run, for the scan check and the records
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < 8} {incr chain} {
  set rank 0
  foreach step [trace_chain $chain] {
    puts $listing "$chain\t$rank\t[[lindex $step 0] getName]\t[expr {$chain == 7 ? "axil_clk" : "clk"}]"
    incr rank
  }
  utl::report "Scan chain $chain: $rank registers."
}
close $listing

legalise [lrange $new_insts $placed_count end]
global_connect

# REPAIR
# Release 1.2's cells and nets are held, so that repair changes only the new logic, on the placement's
# wire estimates of the legal places. On the third ECO database the estimate gave a queue entry +0.33
# ns where sign-off's extraction gave -0.82 ns, since the router took the last wires around the crowded
# vector store at up to three times their estimated length. Setup repair therefore aims 1.2 ns above
# the estimate; release 1.2's held paths that it cannot change cost only repair's time.
set held {}
foreach inst [$block getInsts] {
  if {[info exists placed([$inst getName])]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[info exists pins([$net getName])] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin 1.2
repair_timing -hold -hold_margin 0.05 -setup_margin 1.2
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
foreach object $held {
  $object setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
    incr repaired
  }
}
utl::report "Repair added $repaired cells."

# Repair also sized up some of the new cells, so every new cell is legalised once more.
legalise $new_insts
global_connect

# ROUTE THE CHANGES
# The nets whose pins changed or moved lose their wires and are routed again; every other net keeps
# its wires.
set rerouted {}
set added_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists pins($name)]} {
    incr added_nets
    continue
  }
  set changed [expr {$pins($name) ne [net_signature $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set key [$inst getName]
    if {[info exists placed($key)] && $placed($key) ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Routing $added_nets new nets and [llength $rerouted] changed nets of release 1.2."
set listing [open $::env(RESULTS_DIR)/motion_rerouted.txt w]
foreach net $rerouted {
  puts $listing [$net getName]
}
close $listing

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/motion_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# PROBE OF THE ROUTED DATABASE
# The routed database is written and extracted in a session of its own (eco/motion_probe.tcl), which
# also times the clocks at the typical corner. The router moves neighbouring wires too: in the third
# ECO database it lengthened a leaf of the blend's branch, which release 1.2 had left at 149.7 ps of
# the 150 ps clock slew, and four of its registers came out at up to 161.5 ps. Each clock driver within
# 5 ps of the limit is therefore sized up in the round below.
proc probe_clock_slew {round} {
  set base $::env(RESULTS_DIR)/6_motion_probe$round
  write_db $base.odb
  set log $::env(LOG_DIR)/6_motion_probe$round.log
  set status [catch {exec env ODB=$base.odb SPEF=$base.spef OUT=$base.drivers LIMIT=0.150 MARGIN=0.005 \
    openroad -exit -no_init -no_splash $::env(SPF_ROOT)/eco/motion_probe.tcl > $log 2>@1} message]
  set file [open $log]
  set text [read $file]
  close $file
  if {$status || ![string match "*MOTION PROBE DONE*" $text]} {
    utl::error FLW 723 "The clock slew probe $round stopped, see $log: $message"
  }
  foreach line [split $text \n] {
    if {[string match "Clock slew*" $line]} {
      utl::report $line
    }
  }
  set file [open $base.drivers]
  set drivers [split [string trim [read $file]] \n]
  close $file
  file delete $base.odb
  return [lsearch -all -inline -not -exact $drivers ""]
}

# The extraction of the probe, scaled as sign-off scales it, is read for both corners.
proc read_probe_parasitics {round} {
  set spef $::env(RESULTS_DIR)/6_motion_probe$round.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/6_motion_probe$round.$corner.spef
    exec sed "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
      utl::error FLW 726 "$scaled has no capacitance unit line to scale."
    }
    read_spef -corner $corner $scaled
  }
}

# ROUND ON THE EXTRACTED REROUTE
# Routing the change also moved wires of release 1.2 around it: in the fifth ECO database a warp queue
# register's output net came out at 223 fF against 120 fF in release 1.2, and its paths missed setup
# by 0.27 ns. So the routed database is extracted once in the probe's session, and with those
# parasitics setup and hold are repaired again, release 1.2's cells held in size and place (repair
# may buffer their nets), and the clock drivers near the slew limit are sized up. Only the nets that
# this changes are routed again, and a second probe logs the result.
set drivers [probe_clock_slew 1]
global_route -start_incremental
read_probe_parasitics 1
report_worst_slack -max
report_worst_slack -min
array unset round_pins
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set round_pins([$net getName]) [net_signature $net]
}
set round_cells [dict create]
foreach inst [$block getInsts] {
  dict set round_cells [$inst getName] [[$inst getMaster] getName]
}

# A clock leaf near the slew limit keeps the half of its registers nearer to it, and the other half
# moves to a new leaf of the same buffer, placed among them and hung from the leaf's own parent where
# that has room, so that no cell of release 1.2 is resized or moved.
set resized {}
set split 0
foreach name $drivers {
  set driver [$block findInst $name]
  set leaf_net [[$driver findITerm X] getNet]
  set registers {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set inst [$iterm getInst]
      set position($inst) [location $inst]
      lappend registers $inst
    }
  }
  if {[llength $registers] < 2} {
    utl::error FLW 724 "The clock leaf $name drives [llength $registers] pins and cannot be split."
  }
  set halves [clusters $registers [expr {([llength $registers] + 1) / 2}]]
  set driver_point [location $driver]
  set far [lindex [lsort -real -index 0 [lmap half $halves {list [distance $driver_point [centroid [lmap inst $half {set position($inst)}]]] $half}]] end 1]
  set parent [[$driver findITerm A] getNet]
  if {[fanout $parent] >= 8} {
    set parent $leaf_net
  }
  set leaf [new_cell [[$driver getMaster] getName] "motion_split_leaf_$split" [centroid [lmap inst $far {set position($inst)}]]]
  set net [new_net "motion_split_leaf_${split}_net"]
  incr split
  [$leaf findITerm X] connect $net
  [$leaf findITerm A] connect $parent
  foreach inst $far {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
  utl::report "Clock leaf $name: [llength $far] of [llength $registers] registers moved to [$leaf getName] on [$parent getName]."
}

set held {}
foreach inst [$block getInsts] {
  if {[info exists placed([$inst getName])]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02 -setup_margin 0.05
foreach inst $held {
  $inst setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min

# The round's new and resized cells are legalised, and the nets whose pins changed are routed again.
set moving $resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $round_cells $name]} {
    lappend new_insts $inst
    lappend moving $inst
  } elseif {[dict get $round_cells $name] ne [[$inst getMaster] getName] && $inst ni $moving} {
    lappend moving $inst
  }
}
utl::report "Extracted round: [llength $moving] cells added or resized."
if {[llength $moving]} {
  legalise $moving
  global_connect
}
set reroute [dict create]
foreach inst $moving {
  foreach iterm [$inst getITerms] {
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
utl::report "Extracted round: routing [dict size $reroute] nets again."
global_route -end_incremental
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set left [probe_clock_slew 2]
if {[llength $left]} {
  utl::warn FLW 725 "Clock drivers still within 5 ps of the slew limit after the round: [join $left {, }]"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::report "MOTION ECO DONE"
