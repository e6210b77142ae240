set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# INPUTS
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} {
    puts "ERROR set $name to the installed folder"
    exit 2
  }
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "ERROR set ODB to an existing database"
  exit 2
}
# The slews are read on the extracted wires alone, so there is no fallback to a placement estimate.
if {![info exists ::env(SPEF_SLOW)] || ![file exists $::env(SPEF_SLOW)]} {
  puts "ERROR set SPEF_SLOW to the extracted parasitics of the slow corner"
  exit 2
}
set spef $::env(SPEF_SLOW)
set sdc [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
foreach file [list $sdc /opt/signoff/sdc.tcl] {
  if {![file exists $file]} {
    puts "ERROR $file is missing"
    exit 2
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR $::env(ODB) holds no design"
  exit 2
}
set dbu [$block getDefUnits]

# LIBERTY
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    puts "ERROR $library is missing"
    exit 2
  }
  read_liberty $library
}

# PARASITICS AND CONSTRAINTS
# As in the clock report, the SPEF is read again after the SDC, whose port delays ask for arrivals
# while it is read.
proc load_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

load_parasitics $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
load_parasitics $spef

# UNANNOTATED DRIVERS
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "ERROR the parasitic annotation report could not be read"
  exit 2
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated [sta::find_pin $name]
  }
}

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *.u_cell [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  puts "ERROR $::env(ODB) holds no clock gate"
  exit 2
}

# TAP TO GATE
proc routed_length {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set x [[$path cget -point] getX]
    set y [[$path cget -point] getY]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      set x [$point getX]
      set y [$point getY]
    }
  }
  return $length
}

set rows {}
foreach gate $gates {
  set name [string map {\\ {}} [$gate getName]]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    fail "$name/CLK is not connected"
    continue
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} [[$iterm getInst] getName]]
      set driver_pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "[$bterm getName] port"
      set driver_pin [sta::find_pin [$bterm getName]]
      lassign [$bterm getFirstPinLocation] found driver_x driver_y
    }
  }
  if {$driver eq "" || !$found} {
    fail "$name/CLK: net [$net getName] has no placed driver"
    continue
  }
  if {$driver_pin in $unannotated} {
    fail "$name/CLK: net [$net getName] has no parasitics in $spef"
    continue
  }

  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }

  if {[$net getWire] eq "NULL"} {
    fail "$name/CLK: net [$net getName] is not routed"
    continue
  }
  set length [expr {double([routed_length [$net getWire]]) / $dbu}]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  if {!$found} {
    fail "$name/CLK has no pin shape"
    continue
  }
  set distance [expr {double(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / $dbu}]

  # A pin that timing does not reach reports no slew, which must not pass for a fast edge. Delay
  # calculation gives a slew even behind a disabled arc, so the clock must be seen to arrive as well.
  set pin [get_pins -quiet [$gate getName]/CLK]
  set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
  if {![string is double -strict $slew] || $slew <= 0} {
    fail "$name/CLK: no slew could be read ('$slew')"
    continue
  }
  if {![llength [get_property $pin clocks]]} {
    fail "$name/CLK: no clock arrives in the func mode"
    continue
  }
  lappend rows [list $name $driver $length $distance $sinks $slew]
}

if {$failures} {
  puts "GATE WIRES FAILED: $failures of [llength $gates] clock gates unread"
  exit 1
}

# LONGEST TAP WIRES
set rows [lsort -real -decreasing -index 2 [lsort -index 0 $rows]]
set longest [lrange $rows 0 9]
set gate_width [tcl::mathfunc::max 4 {*}[lmap row $longest {string length [lindex $row 0]}]]
set driver_width [tcl::mathfunc::max 6 {*}[lmap row $longest {string length [lindex $row 1]}]]
set layout "%-${gate_width}s  %-${driver_width}s  %9s  %12s  %5s  %8s"
puts [format $layout gate driver "wire, um" "distance, um" sinks "slew, ns"]
foreach row $longest {
  lassign $row name driver length distance sinks slew
  puts [format $layout $name $driver [format %.1f $length] [format %.1f $distance] $sinks [format %.3f $slew]]
}

set slew_bar 0.15
set slow [llength [lmap row $rows {expr {[lindex $row 5] > $slew_bar ? 1 : [continue]}}]]
puts "[llength $rows] clock gates, $slow with a CLK slew above $slew_bar ns"
