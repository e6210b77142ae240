set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN FLOPS BY CLOCK
# The clock pin is traced back through the clock gates to its port. No buffers stand on the clock nets
# before the tree is built.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  utl::error FLW 931 "The clock of [$flop getName] comes from no port."
}

set flops(clk) {}
set flops(axil_clk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_port $inst]
  if {![info exists flops($clock)]} {
    utl::error FLW 932 "[$inst getName] is clocked from $clock, which has no chain."
  }
  lappend flops($clock) $inst
}

# SYNCHRONIZERS
# A reset synchronizer's first stage may go metastable, so it never ends a chain: its second stage
# follows it wherever the order puts it.
array unset ::second_stage
foreach port {rst_n axil_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set first [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || [$first findITerm SCD] eq "NULL"} continue
    foreach sink [[[$first findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D"} {
        set ::second_stage($first) [$sink getInst]
      }
    }
    if {![info exists ::second_stage($first)]} {
      utl::error FLW 933 "The synchronizer stage [$first getName] feeds no second stage."
    }
  }
}
if {[array size ::second_stage] != 2} {
  utl::error FLW 934 "Found [array size ::second_stage] reset synchronizers, not 2."
}
set ::followers [lmap first [array names ::second_stage] {set ::second_stage($first)}]

# ORDER BY LOCATION
# A chain runs east from the west edge through the southern half of its band and returns west through
# the northern half, snaking up and down in columns 20 um wide.
proc serpentine {insts eastward} {
  set column [expr {round(20.0 * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    set order [expr {$eastward ? $index : -$index}]
    lappend keyed [list $order [expr {$index % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc by_height {insts} {
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] 1] $inst}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc band_order {insts} {
  set sorted [by_height $insts]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [serpentine [lrange $sorted 0 $half-1] 1] [serpentine [lrange $sorted $half end] 0]]
}

# The second stage of a synchronizer follows its first stage.
proc paired {insts} {
  set order {}
  foreach inst $insts {
    if {$inst in $::followers} continue
    lappend order $inst
    if {[info exists ::second_stage($inst)]} {
      lappend order $::second_stage($inst)
    }
  }
  return $order
}

# Chains 0 to 6 share the clk flops in bands of equal count from south to north. Where a band boundary
# would fall between the stages of a synchronizer, the flop just south of the pair moves across it.
set sorted [paired [by_height $flops(clk)]]
set count [llength $sorted]
set first 0
for {set chain 0} {$chain < 7} {incr chain} {
  set last [expr {($count * ($chain + 1)) / 7}]
  if {[info exists ::second_stage([lindex $sorted $last-1])]} {
    set moved [lindex $sorted $last-2]
    set sorted [linsert [lreplace $sorted $last-2 $last-2] $last-1 $moved]
  }
  set chains($chain) [paired [band_order [lrange $sorted $first $last-1]]]
  set first $last
}
set chains(7) [paired [band_order $flops(axil_clk)]]

# STITCHING
# Each scan input feeds the first flop, each flop's output the next one's scan input, and the last
# flop drives the scan output in place of the RTL's tie cell. A flop that drives a port of its own
# does not end a chain.
proc is_tie {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < 8} {incr chain} {
  set order $chains($chain)
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![llength [[[$inst findITerm Q] getNet] getBTerms]] && ![info exists ::second_stage($inst)] && $inst ni $::followers} break
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    if {$position} {
      lassign [$inst getLocation] x y
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [$inst getLocation] last_x last_y
    set previous [$output getNet]
    puts $listing "$chain\t$position\t[$inst getName]\t[expr {$chain == 7 ? "axil_clk" : "clk"}]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![is_tie $tie]} {
      utl::error FLW 935 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tied
  $port connect $previous
  utl::report [format "Scan chain %d: %d flops, %.0f um between them" $chain [llength $order] [expr {double($length) / $dbu}]]
}
close $listing
