set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    puts "ERROR flow setting $name is missing from $::env(CONFIG)"
    exit 2
  }
  return [dict get $settings $name]
}

foreach name {ODB CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ERROR set $name to an existing file"
    exit 2
  }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR $::env(ODB) holds no design"
  exit 2
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc sram {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_${name}_ram*" [$inst getName]]} {
      return $inst
    }
  }
  puts "ERROR no SRAM u_${name}_ram in the design"
  exit 2
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
set wanted [setting SPF_ASPECT]
if {abs($aspect / $wanted - 1.0) > 0.01} {
  fail [format "die aspect %.3f, not %.1f within 1%%" $aspect $wanted]
} else {
  pass [format "die %.2f x %.2f um, aspect %.3f" $width $height $aspect]
}

# FROZEN OUTLINE
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set frozen [setting $name]
  set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set moved 0
  foreach a $frozen b $found {
    if {abs($a - $b) > 0.001} {
      set moved 1
    }
  }
  if {$moved} {
    fail "[string tolower [lindex [split $name _] 0]] area $found, not the frozen $frozen"
  } else {
    pass "[string tolower [lindex [split $name _] 0]] area $found, as frozen"
  }
}

# UTILIZATION
# Cells, taps and SRAMs over the core, as at the start of placement. Port buffers and repair add up to
# ten points by the end of placement.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set target [setting SPF_UTILIZATION]
if {$utilization < $target - 3 || $utilization > $target + 10} {
  fail [format "utilization %.1f%%, outside %d%% to %d%%" $utilization [expr {$target - 3}] [expr {$target + 10}]]
} else {
  pass [format "utilization %.1f%% against a starting %d%%" $utilization $target]
}

# SRAM ROWS
foreach {names orient edge} {{prev0 prev1 cur0 cur1} R0 north {ref0 ref1 ref2} MX south} {
  set previous ""
  foreach name $names {
    set inst [sram $name]
    set box [$inst getBBox]
    set flush [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {[$inst getOrient] ne $orient || !$flush || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "u_${name}_ram is [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], not $orient, fixed and flush with the $edge edge"
    } elseif {$previous ne "" && [$box xMin] <= [[[sram $previous] getBBox] xMax]} {
      fail "u_${name}_ram is not east of u_${previous}_ram"
    } else {
      pass "u_${name}_ram $orient on the $edge edge at x [um [$box xMin]]"
    }
    set previous $name
  }
}

# KEEP-OUTS
# No cell may enter an SRAM's halo, and the SRAMs may not overlap.
set halo [expr {round([setting SPF_HALO] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > max([$keep xMin] - $halo, [$core xMin]) && [$box xMin] < min([$keep xMax] + $halo, [$core xMax]) &&
        [$box yMax] > max([$keep yMin] - $halo, [$core yMin]) && [$box yMin] < min([$keep yMax] + $halo, [$core yMax])} {
      if {[incr intruders] <= 5} {
        puts "  [$inst getName] in the halo of [$macro getName]"
      }
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the [setting SPF_HALO] um SRAM halos"
} else {
  pass "no cell inside the [setting SPF_HALO] um SRAM halos"
}

# PIN SIDES
set north_start [[[sram cur1] getBBox] xMax]
set south_end [[[sram ref0] getBBox] xMin]
set west_top [[[sram prev0] getBBox] yMin]
set misplaced 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [$bterm getBBox]
  if {[string match cur_* $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $north_start}]
    set side "north, east of cur1"
  } elseif {[string match ref_* $name] || [string match prev_* $name] || [string match out_* $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $south_end}]
    set side "south, west of ref0"
  } else {
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $west_top}]
    set side "west, below the north row"
  }
  if {!$ok && [incr misplaced] <= 5} {
    puts "  $name at [um [$box xMin]] [um [$box yMin]], not $side"
  }
}
if {$unplaced || $misplaced} {
  fail "$unplaced ports unplaced and $misplaced on the wrong edge"
} else {
  pass "every port on its edge"
}

# PIN PLAN
# Every signal pin is one shape on the layer and at the position, width and length that
# flow/pin_plan.csv gives, to the database unit.
set plan_file [file normalize [file dirname [info script]]/../flow/pin_plan.csv]
if {![file exists $plan_file]} {
  puts "ERROR no pin plan at $plan_file"
  exit 2
}
set planned [dict create]
set file [open $plan_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line] || [string match port,* $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 8} {
    puts "ERROR unreadable pin plan line: $line"
    exit 2
  }
  dict set planned [lindex $fields 0] [lrange $fields 1 end]
}
close $file

# In this session only, SELFTEST=pin moves the first planned pin by four tracks along its edge.
if {[info exists ::env(SELFTEST)] && $::env(SELFTEST) eq "pin"} {
  set moved_pin [lindex [dict keys $planned] 0]
  lassign [dict get $planned $moved_pin] edge layer x y width length
  set size [expr {$edge eq "west" ? [list $length $width] : [list $width $length]}]
  set location [expr {$edge eq "west" ? [list $x [expr {$y + 1.68}]] : [list [expr {$x + 1.92}] $y]}]
  place_pin -pin_name $moved_pin -layer $layer -location $location -pin_size $size
  puts "SELFTEST $moved_pin moved four tracks"
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
set pins 0
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pins
  if {![dict exists $planned $name]} {
    if {[incr wrong] <= 5} {
      puts "  $name is not in the pin plan"
    }
    continue
  }
  lassign [dict get $planned $name] edge layer x y width length
  lassign [expr {$edge eq "west" ? [list $length $width] : [list $width $length]}] dx dy
  set expected [list $layer [dbu [expr {$x - $dx / 2}]] [dbu [expr {$y - $dy / 2}]] \
    [dbu [expr {$x + $dx / 2}]] [dbu [expr {$y + $dy / 2}]]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list $expected] && [incr wrong] <= 5} {
    puts "  $name is [join $shapes {, }], planned $expected"
  }
}
if {$pins != [dict size $planned] || $wrong} {
  fail "$wrong of $pins signal pins differ from the pin plan of [dict size $planned] pins"
} else {
  pass "$pins signal pins exactly as planned"
}

# PORT REGISTERS
# Every stream and CSR port is registered next to its pin: the first flop behind an input, looking
# through buffers and hold delay cells, and the flop that drives an output sit within 100 um of the pin.
proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
set port_bar 100.0
set far 0
set ports 0
set worst 0.0
foreach bterm [$block getBTerms] {
  if {![regexp {^(cur|ref|prev|out|csr)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set flops {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
      set inst [[$net getFirstOutput] getInst]
      if {[is_flop $inst]} {
        lappend flops $inst
      }
      if {![is_buffer $inst]} break
      set net [[$inst findITerm A] getNet]
    }
  } else {
    set front [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          if {[is_flop $inst]} {
            lappend flops $inst
          } elseif {[is_buffer $inst]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set front $next
    }
  }
  foreach inst $flops {
    incr ports
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      if {[incr far] <= 5} {
        puts "  [$inst getName] unplaced"
      }
      continue
    }
    # In this session only, SELFTEST=port moves the first port register by 500 um.
    if {[info exists ::env(SELFTEST)] && $::env(SELFTEST) eq "port" && ![info exists moved_port]} {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + ($y > ([$die yMin] + [$die yMax]) / 2 ? -500 : 500) * [$block getDefUnits]}]
      set moved_port [$inst getName]
      puts "SELFTEST $moved_port moved 500 um"
    }
    set center [$inst getBBox]
    set distance [um [expr {abs(([$center xMin] + [$center xMax]) / 2 - $pin_x) + abs(([$center yMin] + [$center yMax]) / 2 - $pin_y)}]]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $port_bar && [incr far] <= 5} {
      puts "  [$inst getName] [format %.0f $distance] um from [$bterm getName]"
    }
  }
}
if {!$ports} {
  fail "no port register found"
} elseif {$far} {
  fail "$far of $ports port registers more than $port_bar um from their pins"
} else {
  pass [format "%d port registers within %.0f um of their pins, at most %.1f um" $ports $port_bar $worst]
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, and the grid uses TopMetal1 but never TopMetal2.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer [setting $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal} {
    fail "$name is [setting $name], not a layer from Metal1 to Metal5"
  }
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high_pins
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$high_pins} {
  fail "$high_pins signal pin shapes above Metal5"
} elseif {"TopMetal2" in $supply_layers || "TopMetal1" ni $supply_layers || "Metal5" ni $supply_layers} {
  fail "the grid uses {$supply_layers}, where Metal5 and TopMetal1 are wanted and TopMetal2 is not"
} else {
  pass "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], grid on {$supply_layers}"
}

# SCAN FLOPS AND CHAINS
# Every flop is a scan flop that shifts on scan_en. Buffers that repair added are looked through, and a
# clock is traced through buffers and clock gates to its port. Chains 0 to 6 hold the clk flops and
# differ by one flop at most, chain 7 holds the axil_clk flops, and no chain ends on the first stage
# of a reset synchronizer.
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Spare flops are left out, because their clock pins are tied low until a change takes one and they
# sit on no chain.
proc idle_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} {
    return 0
  }
  return [string match sg13g2_tie* [[[[[$clock getNet] getFirstOutput] getInst] getMaster] getName]]
}

set plain 0
set loose 0
set spares 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[idle_spare $inst]} {
    incr spares
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
    if {[driver_of [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
      incr loose
    }
  }
}
if {$plain || $loose} {
  fail "$plain flops without scan and $loose scan flops off scan_en"
} else {
  pass "every flop is a scan flop on scan_en, $spares spare flops with clock pins tied low left out"
}

array set scan_source {}
set first_stages {}
foreach inst $scan_flops {
  set scan_source($inst) [driver_of [[$inst findITerm SCD] getNet]]
  if {[driver_of [[$inst findITerm D] getNet]] in {{port rst_n} {port axil_rst_n}}} {
    lappend first_stages $inst
  }
}
set chained 0
set lengths {}
set faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set link [driver_of [[$block findBTerm scan_out\[$chain\]] getNet]]
  if {[lindex $link 0] ne "cell" || [lsearch -exact $first_stages [lindex $link 1]] >= 0} {
    lappend faults "scan_out\[$chain\] is not driven by a flop that may end a chain"
  }
  set wanted [expr {$chain == 7 ? "axil_clk" : "clk"}]
  set length 0
  while {[lindex $link 0] eq "cell"} {
    set inst [lindex $link 1]
    if {![info exists scan_source($inst)] || [info exists seen($inst)]} {
      lappend faults "chain $chain runs into [$inst getName], which is no scan flop or is chained twice"
      break
    }
    set seen($inst) $chain
    if {[driver_of [[$inst findITerm CLK] getNet]] ne [list port $wanted]} {
      lappend faults "chain $chain holds [$inst getName], which is not clocked by $wanted"
    }
    incr length
    set link $scan_source($inst)
  }
  if {$link ne [list port scan_in\[$chain\]]} {
    set from [expr {[lindex $link 0] eq "cell" ? [[lindex $link 1] getName] : [lindex $link 1]}]
    lappend faults "chain $chain starts from $from, not from scan_in\[$chain\]"
  }
  incr chained $length
  lappend lengths $length
}
set clk_lengths [lsort -integer [lrange $lengths 0 6]]
if {[lindex $clk_lengths end] - [lindex $clk_lengths 0] > 1} {
  lappend faults "chains 0 to 6 hold {[lrange $lengths 0 6]} flops, more than one apart"
}
if {$chained != [llength $scan_flops]} {
  lappend faults "the chains hold $chained of [llength $scan_flops] scan flops"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 4] {
    puts "  $fault"
  }
  fail "[llength $faults] faults in the scan chains"
} else {
  pass "8 scan chains of {$lengths} flops hold every scan flop"
}

# SLICE SITES
set sites [file join [file dirname $::env(ODB)] slices.tsv]
if {![file exists $sites]} {
  fail "no slice sites at $sites"
} else {
  set file [open $sites]
  gets $file
  set count 0
  set moved 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name lane register bit x y orient
    set inst [$block findInst $name]
    incr count
    if {$inst eq "NULL"} {
      incr moved
      continue
    }
    set location [$inst getLocation]
    if {abs([um [lindex $location 0]] - $x) > 2.0 || abs([um [lindex $location 1]] - $y) > 2.0} {
      incr moved
    }
  }
  close $file
  if {!$count || $moved} {
    fail "$moved of $count sliced flops missing or more than 2 um from their sites"
  } else {
    pass "$count sliced flops on their sites"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
