# PROPAGATED CLOCKS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# The ideal lead that the SDC gave the SRAM clock pins before the tree would override their
# propagated arrival, so it goes.
foreach pin $::sram_clock_pins {
  unset_clock_latency [get_pins [[$pin getInst] getName]/A_CLK]
}
estimate_parasitics -placement

# CLOCK PORT BUFFERS
# A strong buffer beside each clock pin lets the pin drive a short net. The tree builder skips a
# clock net that already has a buffer, so these come after it.
foreach port {clk axil_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + 5.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell sg13g2_buf_16 \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port
}
estimate_parasitics -placement

# CLOCK FANOUT
# Where a gated branch covers a small area, the tree builder hangs all its leaf buffers on the root
# and exceeds the kit's fanout limit of 8. Those loads are split into groups of eight neighbours,
# each behind a buffer of its own, until no clock driver has more than eight.
proc clock_drivers {} {
  set drivers {}
  foreach port {clk axil_clk} {
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          lappend drivers $output
          lappend next [$output getNet]
        }
      }
      set front $next
    }
  }
  return $drivers
}

set split 0
foreach driver [clock_drivers] {
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  while {[llength $loads] > 8} {
    set keyed [lmap iterm $loads {concat [lrange [$iterm getAvgXY] 1 2] [list $iterm]}]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    set loads {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + double($load_x) / $dbu / [llength $group]}]
        set y [expr {$y + double($load_y) / $dbu / [llength $group]}]
      }
      set names [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      insert_buffer -load_pins $names -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name clock_split_$split -net_name clock_split_$split
      set buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
      lappend loads [$buffer findITerm A]
      incr split
    }
  }
}
utl::report "Split the loads of clock drivers over $split buffers."
estimate_parasitics -placement

# The net that the buffer beside a clock pin drives
proc port_buffer_net {port} {
  set input [lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0]
  return [[[$input getInst] findITerm X] getNet]
}

# Mean latency of a clock's registers at a corner, in ns, as sign-off measures it
proc mean_latency {clock {corner slow}} {
  return [expr {[dict get [lindex [::clock_arrival::measure $clock] 2] $corner] * 1e9}]
}

# Latency of a clock pin or tree node at the slow corner, in ns, midway between early and late
proc latency {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e9}]
}

# AXI4-LITE TREE ALIGNMENT
# axil_clk reaches a few hundred registers at the west edge and its tree is far shorter than that of
# clk, whose root crosses half the die. Both clocks are timed as synchronous, so buffers go in at the
# root of axil_clk until both trees reach their registers at the same mean latency at the fast corner,
# where the table bits meet the blend's gated branch for hold. clk's long root wires slow down less at
# the fast corner than cells do, so axil_clk, balanced at the slow corner with delay cells, came out
# 0.14 ns early there. Lightly loaded small buffers keep more of their delay at the fast corner than
# delay cells do, and the slow corner is allowed to run up to 0.1 ns late.
set delay_cells 0
set step 0.12
while {$delay_cells < 30} {
  set slow_gap [expr {[mean_latency clk slow] - [mean_latency axil_clk slow]}]
  set fast_gap [expr {[mean_latency clk fast] - [mean_latency axil_clk fast]}]
  if {$fast_gap < 0.02 || $slow_gap - $step < -0.1} break
  set net [port_buffer_net axil_clk]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($x) / $dbu + 5.0}] [expr {double($y) / $dbu}]] \
    -buffer_name axil_clk_delay_$delay_cells -net_name axil_clk_delay_$delay_cells
  set step [expr {$slow_gap - ([mean_latency clk slow] - [mean_latency axil_clk slow])}]
  incr delay_cells
}
utl::report [format "axil_clk tree: %d delay cells, mean latency %.2f and %.2f ns against %.2f and %.2f ns for clk (slow, fast)" \
  $delay_cells [mean_latency axil_clk slow] [mean_latency axil_clk fast] [mean_latency clk slow] [mean_latency clk fast]]

# EARLY SRAM CLOCK
# An SRAM's inputs need up to 1.05 ns of hold at the slow corner, against a flop's 0.35 ns
# clock-to-Q, so each SRAM clock pin is fed 0.8 ns ahead of the registers that drive its inputs. A
# trunk of its own starts at the latest tree node within 2 mm that is early enough and ends in a
# buffer beside the pin, its wire is repeated like the tree's, and delay cells at its start make up
# the rest. Near the two ends of the die only the root's buffers are early enough.
set lead 0.8
set nodes {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} continue
      lappend nodes $output
      lappend next [$output getNet]
    }
  }
  set front $next
}

proc feeding_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    for {set depth 0} {$depth < 3 && $driver ne "NULL"} {incr depth} {
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers "[$inst getName]/CLK"
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
    }
  }
  return [lsort -unique $registers]
}

set node_latency [dict create]
foreach node $nodes {
  dict set node_latency $node [latency [[$node getInst] getName]/X clk]
}

set report {}
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set registers [feeding_registers $sram]
  if {![llength $registers]} {
    utl::error FLW 941 "No register drives the inputs of [$sram getName]."
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [latency $register clk]}]
  }
  set target($sram) [expr {$sum / [llength $registers] - $lead}]
  set feeding($sram) [llength $registers]

  # The two buffers and the wire are taken at 0.3 ns and 0.25 ns a millimetre.
  lassign [$pin getAvgXY] found pin_x pin_y
  # Where no node is early enough, the earliest one serves and the lead comes out short.
  set tap ""
  set earliest ""
  dict for {node early} $node_latency {
    lassign [$node getAvgXY] found node_x node_y
    set distance [expr {(abs($node_x - $pin_x) + abs($node_y - $pin_y)) / double($dbu)}]
    set estimate [expr {$early + 0.3 + 0.25e-3 * $distance}]
    if {$distance > 2000.0} continue
    if {$earliest eq "" || $estimate < $earliest_estimate} {
      set earliest $node
      set earliest_estimate $estimate
    }
    if {$estimate <= $target($sram) && ($tap eq "" || $estimate > $tap_estimate)} {
      set tap $node
      set tap_estimate $estimate
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 942 "No clock tree node lies within 2 mm of [$sram getName]."
  }
  if {$tap eq ""} {
    set tap $earliest
  }

  set name [lindex [split [$sram getName] .] 1]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set trunk [odb::dbNet_create $block ${name}_clock_trunk]
  set net [odb::dbNet_create $block ${name}_clock]
  $trunk setSigType CLOCK
  $net setSigType CLOCK

  set root [odb::dbInst_create $block $master ${name}_clock_root]
  [$root findITerm A] connect [$tap getNet]
  [$root findITerm X] connect $trunk
  lassign [[$tap getInst] getLocation] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED

  set box [$sram getBBox]
  set outward [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation $pin_x [expr {$pin_y + $outward * round(($::env(SPF_HALO) + 3.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  set sram_buffer($sram) $root
}
repair_clock_nets
estimate_parasitics -placement

foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set buffer $sram_buffer($sram)
  set name [lindex [split [$sram getName] .] 1]
  lassign [$buffer getLocation] x y
  set cells 0
  while {1} {
    set gap [expr {$target($sram) - [latency [$sram getName]/A_CLK clk]}]
    if {$gap < 0.05} break
    set cell [expr {$gap < 0.6 ? "sg13g2_buf_4" : "sg13g2_dlygate4sd3_1"}]
    insert_buffer -load_pins [list [$buffer getName]/A] -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_delay_$cells -net_name ${name}_clock_delay_$cells
    incr cells
  }
  set arrival [latency [$sram getName]/A_CLK clk]
  lappend report [format "%s clock %.2f ns, %.2f ns ahead of its %d registers, %d delay cells" \
    [$sram getName] $arrival [expr {$target($sram) + $lead - $arrival}] $feeding($sram) $cells]
}
estimate_parasitics -placement
foreach line $report {
  utl::report $line
}

# CONSTRAINTS ON THE BUILT TREE
# Read again with the tree built, the port delays count from the registers' mean latency.
set ::clock_tree_built 1
read_sdc $::env(SPF_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at the slow and fast corners.
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
