set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# ONE SESSION A CORNER
# Without CORNER the script runs itself once for each corner and sums the verdicts. Latencies read
# with several corners loaded mix them, so every corner gets an openroad session of its own.
if {![info exists ::env(CORNER)]} {
  set openroad [auto_execok openroad]
  if {$openroad eq ""} {
    puts "ERROR openroad is not on the PATH"
    exit 2
  }
  set script [file normalize [info script]]
  set status 0
  # A power table asks for a third session at the typical corner, where power is signed off.
  set corners {slow fast}
  if {[info exists ::env(POWER)] && $::env(POWER) ne ""} {
    lappend corners typ
  }
  foreach corner $corners {
    set ::env(CORNER) $corner
    set verdict ""
    set unmatched 0
    set session [open "|[list {*}$openroad -exit -no_init -no_splash $script] 2>@1"]
    while {[gets $session line] >= 0} {
      # Each tie net carries the name of its cell, so the SPEF reader takes the net's nodes for
      # pins of the cell. Three of these warnings are shown and the rest counted.
      if {[string match {*STA-1652*} $line] && [incr unmatched] > 3} continue
      puts $line
      regexp "^CLOCK REPORT $corner (PASSED|FAILED)" $line -> verdict
    }
    if {$unmatched > 3} {
      puts "[expr {$unmatched - 3}] more STA-1652 warnings of SPEF nodes not found"
    }
    if {[catch {close $session}] || $verdict ne "PASSED"} {
      if {$verdict eq ""} {
        puts "FAIL the $corner session ended without a verdict"
      }
      set status 1
    }
  }
  puts [expr {$status ? "CLOCK REPORT FAILED" : "CLOCK REPORT PASSED"}]
  exit $status
}

# CORNER SETTINGS
# The SRAM clock pin must lead the registers that drive its inputs by 0.5 ns at least, the A_ADDR
# hold (0.85 ns) less a flop's clock-to-output (0.35 ns) at the slow corner. A lead beyond the A_DIN
# hold of 1.05 ns buys no hold and is taken from the inputs' setup, so that is the ceiling. At the
# fast corner the Liberty gives 0.34 ns of A_ADDR hold against about 0.15 ns of clock-to-output.
set corner $::env(CORNER)
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set lead_floor 0.50
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set lead_floor 0.20
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    if {![info exists ::env(POWER)] || $::env(POWER) eq ""} {
      puts "ERROR the typ session writes the power table, and POWER names none"
      exit 2
    }
  }
  default {
    puts "ERROR CORNER is $corner, not slow, fast or typ"
    exit 2
  }
}
set lead_ceiling 1.05

# Both clocks are timed as one synchronous pair at the clk period. The tree may take 5% of that
# period as skew, the share by which placed timing may miss before routing.
set skew_bar 0.43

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
# SPEF_SLOW, SPEF_FAST and SPEF_TYP name each corner's own parasitics, SPEF one file for all.
set spef ""
foreach name [list SPEF_[string toupper $corner] SPEF] {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set spef $::env($name)
    break
  }
}
if {$spef ne "" && ![file exists $spef]} {
  puts "ERROR SPEF $spef does not exist"
  exit 2
}
set sdc [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
foreach file [list $sdc /opt/signoff/sdc.tcl $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl] {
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

# SPARE FLOPS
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

# LIBERTY
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    puts "ERROR $library is missing"
    exit 2
  }
  read_liberty $library
}

# SELF TEST
# With 1, one clk register loses its clock pin and the first SRAM clock pin moves to the clk port, so
# the sinks and that SRAM's lead must fail. With 2, eight more registers move onto the clock net of
# the first, so that its driver breaks the fanout limit. The database on disk is not touched.
if {[info exists ::env(SELFTEST)] && $::env(SELFTEST) eq "2"} {
  set crowded ""
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [idle_spare $inst]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} continue
    if {$crowded eq ""} {
      set crowded [$pin getNet]
    } elseif {[$pin getNet] ne $crowded && $count < 8} {
      $pin disconnect
      $pin connect $crowded
      incr count
    }
  }
  puts "SELFTEST $count register clock pins moved onto [$crowded getName]"
} elseif {[info exists ::env(SELFTEST)] && $::env(SELFTEST) ni {"" 0}} {
  set port_net [[$block findBTerm clk] getNet]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![info exists moved]} {
      set moved [$inst findITerm A_CLK]
      $moved disconnect
      $moved connect $port_net
      puts "SELFTEST [$inst getName]/A_CLK moved to the clk port"
    } elseif {[string match sg13g2_sdf* [$master getName]] && ![idle_spare $inst] && ![info exists opened]} {
      set opened [$inst findITerm CLK]
      $opened disconnect
      puts "SELFTEST [$inst getName]/CLK disconnected"
    }
  }
}

# PARASITICS AND CONSTRAINTS
# The SDC is read as sign-off reads it: in the func mode with the tree built, so the ideal SRAM
# clock latency is not set, and the parasitics are loaded again after it because the port delays
# ask for arrivals while the SDC is read.
proc load_parasitics {spef} {
  if {$spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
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
puts "corner $corner: $cell_corner cells, $sram_corner SRAMs, [expr {$spef eq "" ? "placement estimate" : $spef}]"

# CLOCK NET PARASITICS
# A clock net that the SPEF leaves out is timed on pin loads alone, so every driver in the clock
# network must be annotated. Dummy loads of the tree drive no net and are passed over.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set unknown {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      lappend unknown $name
    } elseif {[sta::is_clock $driver] && [$driver net] ne "NULL"} {
      lappend missing $name
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation] || [llength $unknown]} {
    fail "the annotation report could not be read: [lrange $unknown 0 4]"
  } elseif {[llength $missing]} {
    fail "[llength $missing] clock drivers without parasitics in the SPEF: [lrange $missing 0 4]"
  } else {
    pass "every clock net has parasitics in the SPEF"
  }
}

# CLOCK STAGES
# Every cell of the two trees, walked from the clock ports, by the stage that it serves. A dummy load
# drives no net, a gate is a clock gate, an SRAM cell feeds SRAM clock pins alone, the port buffer
# hangs on the port, a leaf drives registers, a delay cell drives one other clock cell, a branch
# drives leaves alone and the trunk is the rest.
proc clock_output {inst} {
  foreach name {GCLK X Y} {
    set output [$inst findITerm $name]
    if {$output ne "NULL"} {
      return $output
    }
  }
  return NULL
}

set cells [dict create]
foreach port {clk axil_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "no net on the $port port"
    continue
  }
  set front [list [list [$term getNet] port]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net parent
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
          dict set cells $name [dict create clock $port parent $parent kind sram loads {}]
          continue
        }
        set output [clock_output $inst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL" || $output eq "NULL"} {
          dict set cells $name [dict create clock $port parent $parent kind register loads {}]
          continue
        }
        if {[$output getNet] eq "NULL"} {
          dict set cells $name [dict create clock $port parent $parent kind dummy loads {}]
          continue
        }
        set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gate" : "cell"}]
        dict set cells $name [dict create clock $port parent $parent kind $kind loads {} output $output]
        lappend next [list [$output getNet] $name]
      }
    }
    set front $next
  }
}
dict for {name cell} $cells {
  set parent [dict get $cell parent]
  if {$parent ne "port"} {
    dict set cells $parent loads [linsert [dict get $cells $parent loads] end $name]
  }
}

proc sram_only {name} {
  global cells only
  if {[info exists only($name)]} {
    return $only($name)
  }
  set kind [dict get $cells $name kind]
  set loads [dict get $cells $name loads]
  set only($name) [expr {$kind eq "sram" || ($kind eq "cell" && [llength $loads] && \
    [llength [lmap load $loads {expr {[sram_only $load] ? [continue] : $load}}]] == 0)}]
  return $only($name)
}

proc stage_of {name} {
  global cells
  set kind [dict get $cells $name kind]
  if {$kind in {dummy gate}} {
    return $kind
  }
  if {[sram_only $name]} {
    return sram
  }
  if {[dict get $cells $name parent] eq "port"} {
    return port
  }
  set loads [dict get $cells $name loads]
  set kinds [lmap load $loads {dict get $cells $load kind}]
  if {"register" in $kinds} {
    return leaf
  }
  if {[llength $loads] == 1} {
    return delay
  }
  foreach load $loads {
    if {[dict get $cells $load kind] ne "dummy" && [stage_of $load] ne "leaf"} {
      return trunk
    }
  }
  return branch
}

set stage_order {port trunk delay branch gate leaf sram dummy}
set stages [dict create]
set summary [dict create]
set crowded {}
dict for {name cell} $cells {
  if {[dict get $cell kind] in {register sram}} continue
  set stage [stage_of $name]
  dict set stages $name $stage
  set fanout [llength [dict get $cell loads]]
  if {$fanout > 8} {
    lappend crowded "$name ($fanout)"
  }
  set slew 0.0
  if {[dict exists $cell output]} {
    set output [dict get $cell output]
    set pin [get_pins -quiet $name/[[$output getMTerm] getName]]
    if {$pin eq ""} {
      fail "$name has no timing pin for its output"
      continue
    }
    set slew [get_property $pin slew_max]
  }
  set key [list [dict get $cell clock] [lsearch $stage_order $stage] $stage [[[$block findInst $name] getMaster] getName]]
  dict lappend summary $key [list $fanout $slew]
}
puts [format "%-9s %-7s %-15s %6s %7s %9s" clock stage cell count fanout "slew, ps"]
foreach key [lsort -index 0 [lsort -index 1 -integer [lsort -index 3 [dict keys $summary]]]] {
  set entries [dict get $summary $key]
  set fanout [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
  set slew [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  puts [format "%-9s %-7s %-15s %6d %7d %9.0f" [lindex $key 0] [lindex $key 2] [lindex $key 3] \
    [llength $entries] $fanout [expr {$slew * 1e3}]]
}
if {[llength $crowded]} {
  fail "[llength $crowded] clock drivers above the fanout limit of 8: [lrange $crowded 0 4]"
} else {
  pass "[dict size $stages] clock cells, none above the fanout limit of 8"
}

# STAGE MAP
# Written once, from the slow session, for scripts/clock_power.py. Names lose their escapes, as in
# sign-off's power table.
if {$corner eq "slow" && [info exists ::env(STAGES)] && $::env(STAGES) ne ""} {
  set file [open $::env(STAGES) w]
  puts $file "instance\tclock\tstage\tcell"
  dict for {name stage} $stages {
    puts $file [join [list [string map {\\ {}} $name] [dict get $cells $name clock] $stage \
      [[[$block findInst $name] getMaster] getName]] \t]
  }
  close $file
  puts "stage map of [dict size $stages] cells in $::env(STAGES)"
}

# CLOCK POWER
# The power table of the clock cells at the typical corner, in the columns of sign-off's, with every
# clock gate open so that a gated branch switches as the clock does.
if {$corner eq "typ"} {
  set_power_activity -pins [get_pins -hierarchical */GCLK] -activity 2 -duty 0.5
  set file [open $::env(POWER) w]
  puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  dict for {name stage} $stages {
    set cell [get_cells $name]
    puts $file [join [list [string map {\\ {}} $name] [get_property $cell ref_name] \
      {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
  }
  close $file
  puts "power table of [dict size $stages] clock cells in $::env(POWER)"
  if {$failures} {
    puts "CLOCK REPORT $corner FAILED: $failures"
    exit 1
  }
  puts "CLOCK REPORT $corner PASSED"
  exit 0
}

# REGISTER ARRIVALS
# Each register clock pin at its active edge, midway between early and late. Clock gates and macros
# are no sinks of the tree, as in sign-off.
sta::worst_slack_cmd max
set macros [::clock_arrival::macros]
set arrivals [dict create]
set register_arrival [dict create]
set sram_pins {}
set unclocked {}
set spares 0
foreach pin [sta::all_registers -clock_pins] {
  set instance [$pin instance]
  if {[idle_spare [sta::sta_to_db_inst $instance]]} {
    incr spares
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  if {[[$instance cell] name] in $macros} {
    if {[$pin port_name] eq "A_CLK"} {
      lappend sram_pins $pin
    }
    continue
  }
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict size $times]} {
    lappend unclocked [sta::get_full_name $pin]
    continue
  }
  dict for {clock by_corner} $times {
    set time [lindex [dict values $by_corner] 0]
    dict set arrivals $clock $pin $time
    dict set register_arrival $instance $time
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock: [lrange $unclocked 0 4]"
}
if {$spares} {
  puts "$spares spare flops with clock pins tied low left out"
}

# INSERTION DELAY AND SKEW
proc spread {pins} {
  set times [dict values $pins]
  set sum [tcl::mathop::+ {*}$times]
  set earliest [lindex [lsort -real -stride 2 -index 1 $pins] 0]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $pins] 0]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$sum / [llength $times]}] [sta::get_full_name $earliest] [sta::get_full_name $latest]]
}

set both {}
foreach clock {clk axil_clk} {
  if {[sta::find_clock $clock] eq "NULL"} {
    fail "no clock $clock in the constraints"
    continue
  }
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set pins [dict get $arrivals $clock]
  set both [dict merge $both $pins]
  lassign [spread $pins] earliest latest mean first last
  set clock_mean($clock) $mean
  pass "$clock reaches [dict size $pins] registers, insertion delay [ns $earliest] to [ns $latest] ns, mean [ns $mean] ns"
  set skew [expr {$latest - $earliest}]
  set message "$clock skew [ns $skew] ns, from $first to $last"
  if {$skew * 1e9 > $skew_bar} {
    fail "$message, above $skew_bar ns"
  } else {
    pass "$message, within $skew_bar ns"
  }
}
if {[info exists clock_mean(clk)] && [info exists clock_mean(axil_clk)]} {
  lassign [spread $both] earliest latest
  set skew [expr {$latest - $earliest}]
  set message "clk and axil_clk skew [ns $skew] ns over both trees, means [ns [expr {$clock_mean(axil_clk) - $clock_mean(clk)}]] ns apart"
  if {$skew * 1e9 > $skew_bar} {
    fail "$message, above $skew_bar ns"
  } else {
    pass "$message, within $skew_bar ns"
  }
}

# SRAM CLOCK LEAD
# The lead is taken over every register in the fanin of the SRAM's inputs, through any logic.
if {![llength $sram_pins]} {
  fail "no SRAM clock pin among the registers"
}
foreach pin $sram_pins {
  set instance [$pin instance]
  set name [sta::get_full_name $instance]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    fail "$name/A_CLK has no clk arrival"
    continue
  }
  set arrival [lindex [dict values [dict get $times clk]] 0]
  set inputs {}
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    if {[$input port_name] ni {A_CLK A_BIST_CLK}} {
      lappend inputs $input
    }
  }
  set drivers [dict create]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set driver [$start instance]
    if {[dict exists $register_arrival $driver]} {
      dict set drivers $driver [expr {[dict get $register_arrival $driver] - $arrival}]
    }
  }
  if {![dict size $drivers]} {
    fail "$name: no clocked register drives its inputs"
    continue
  }
  set leads [lsort -real [dict values $drivers]]
  set least [lindex $leads 0]
  set most [lindex $leads end]
  set message "$name clock at [ns $arrival] ns, [ns $least] to [ns $most] ns ahead of its [dict size $drivers] registers"
  if {$least * 1e9 < $lead_floor || $most * 1e9 > $lead_ceiling} {
    fail "$message, outside $lead_floor to $lead_ceiling ns"
  } else {
    pass "$message, within $lead_floor to $lead_ceiling ns"
  }
}

if {$failures} {
  puts "CLOCK REPORT $corner FAILED: $failures"
  exit 1
}
puts "CLOCK REPORT $corner PASSED"
