set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "ERROR set ODB to an existing database"
  exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR $::env(ODB) holds no design"
  exit 2
}
set dbu [$block getDefUnits]
set rows [$block getRows]
if {![llength $rows]} {
  puts "ERROR $::env(ODB) has no placement rows"
  exit 2
}
set site_width [um [[[lindex $rows 0] getSite] getWidth]]

# SELF TEST
# In this session only, SELFTEST=1 turns the die and core on their side, SELFTEST=2 widens them by
# two sites, so the outline must fail. SELFTEST=3 adds 1.2 times the planned size in unplaced buffers,
# so the cell count must fail whatever the database holds.
set selftest [expr {[info exists ::env(SELFTEST)] ? $::env(SELFTEST) : 0}]
if {$selftest ni {"" 0 1 2 3}} {
  puts "ERROR SELFTEST is $selftest, not 1, 2 or 3"
  exit 2
}
if {$selftest in {1 2}} {
  set grow [expr {2 * [[[lindex $rows 0] getSite] getWidth]}]
  foreach {get set} {getDieArea setDieArea getCoreArea setCoreArea} {
    set box [$block $get]
    if {$selftest == 1} {
      $box init [$box yMin] [$box xMin] [$box yMax] [$box xMax]
    } else {
      $box init [$box xMin] [$box yMin] [expr {[$box xMax] + $grow}] [$box yMax]
    }
    $block $set $box
  }
  puts "SELFTEST [expr {$selftest == 1 ? "die and core turned through 90 degrees" : "die and core two sites wider"}]"
}

# OUTLINE
# The flow rounds the core width to whole sites, so the die can miss four times its height by half
# a site. One site width is allowed.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" $width $height \
  $core_width $core_height [um [$core xMin]] [um [$core yMin]]]
set aspect [expr {$width / $height}]
set miss [expr {abs($width - 4.0 * $height)}]
if {$width < $height} {
  fail [format "die aspect %.4f, the long edges are east and west, not north and south" $aspect]
} elseif {$miss > $site_width} {
  fail [format "die aspect %.4f, width %.2f um misses 4 x %.2f um by %.2f um, more than one site (%.2f um)" \
    $aspect $width $height $miss $site_width]
} else {
  pass [format "die aspect %.4f (4:1 within %.2f um of width), long edges north and south" $aspect $miss]
}

# CELLS AND MACROS
# Fillers, decaps and taps carry no logic and are left out. Antenna diodes, ties and tree buffers count.
# The planned size is the specification's (section Size), counted the same way at LANES = 13.
set planned 66500

if {$selftest == 3} {
  set buffer [[ord::get_db] findMaster sg13g2_buf_1]
  set count [llength [$block getInsts]]
  for {set index 0} {$index < 1.2 * $planned} {incr index} {
    odb::dbInst_create $block $buffer selftest_buffer_$index
  }
  puts "SELFTEST [expr {[llength [$block getInsts]] - $count}] unplaced buffers added"
}

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* $name] ||
            [string match sg13g2_decap* $name]} {
    incr left_out
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "%d standard cells of %.0f um2, %d macros of %.0f um2, %d fillers, decaps and taps left out" \
  $cells $cell_area $macros $macro_area $left_out]
if {!$cells || !$macros} {
  fail "the database holds $cells standard cells and $macros macros"
}

# UTILIZATION
# Cells and macros over the core. The outline comes from 53% at the start of global placement, and
# the window is the floorplan check's: 3 points under that for rounding, 10 over it for port
# buffers, the clock tree and repair.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < 50.0 || $utilization > 63.0} {
  fail [format "utilization %.1f%%, outside 50%% to 63%%" $utilization]
} else {
  pass [format "utilization %.1f%%, within 50%% to 63%%" $utilization]
}

# CELL COUNT
# Against the planned size, with 10% over it for the closure work still to come. The requirements'
# estimate of 33,000 cells is printed beside it.
set estimate 33000
set ratio [expr {double($cells) / $planned}]
set estimate_ratio [expr {double($cells) / $estimate}]
set counts [format "%d standard cells, %.2f times the planned size of %d (at most 1.10), %.2f times the estimate of %d" \
  $cells $ratio $planned $estimate_ratio $estimate]
if {$ratio > 1.10} {
  fail $counts
} else {
  pass $counts
}
puts [format "cell area %.3f mm2, %.2f times the estimate of 0.73 mm2" [expr {$cell_area / 1e6}] \
  [expr {$cell_area / 1e6 / 0.73}]]

if {$failures} {
  puts "LAYOUT REPORT FAILED: $failures"
  exit 1
}
puts "LAYOUT REPORT PASSED"
