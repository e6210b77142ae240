set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {ODB NETLIST CHAINS SUMMARY} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 2
  }
}
if {![file exists $::env(ODB)]} {
  puts "ERROR no database $::env(ODB)"
  exit 2
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR $::env(ODB) holds no design"
  exit 2
}

# CELL KINDS
# Kinds come from the kit's cell and pin names, so no Liberty is read.
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return clock_gate
  }
  if {[$master isSequential]} {
    if {[$master findMTerm CLK] ne "NULL"} {
      return [expr {[$master findMTerm SCD] ne "NULL" ? "scan_flop" : "flop"}]
    }
    if {[$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
      return latch
    }
    return sequential
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} $name]} {
    return inverter
  }
  return logic
}

proc output_nets {inst} {
  set nets {}
  foreach pin {Q X Y Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [list [$iterm getNet] [expr {$pin eq "Q_N" || [kind $inst] eq "inverter"}]]
    }
  }
  return $nets
}

# FORWARD THROUGH BUFFERS
# Collects every scan data pin and scan output port that a net reaches through buffers, inverters
# and latches. Each entry is {kind object inversion latches buffers}.
proc reach {net inversion latches buffers} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend found [list port $port $inversion $latches $buffers]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch -- [kind $inst] {
      scan_flop {
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $inversion $latches $buffers]
        }
      }
      buffer -
      inverter {
        foreach entry [output_nets $inst] {
          lassign $entry next flip
          lappend found {*}[reach $next [expr {$inversion ^ $flip}] $latches [expr {$buffers + 1}]]
        }
      }
      latch {
        if {$pin eq "D"} {
          foreach entry [output_nets $inst] {
            lassign $entry next flip
            lappend found {*}[reach $next [expr {$inversion ^ $flip}] [concat $latches [list $inst]] $buffers]
          }
        }
      }
    }
  }
  return $found
}

# CLOCK SOURCE
# Follows a clock pin back through buffers, inverters and clock gates to its port. An inverted
# clock comes back with a leading "!".
proc clock_source {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set inversion 0
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return "[expr {$inversion ? "!" : ""}][[lindex $ports 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    switch -- [kind $source] {
      buffer {set net [[$source findITerm A] getNet]}
      inverter {
        set net [[$source findITerm A] getNet]
        set inversion [expr {!$inversion}]
      }
      clock_gate {set net [[$source findITerm CLK] getNet]}
      default {return "[$source getName]"}
    }
  }
  return none
}

# CHAINS
set listing [open $::env(CHAINS) w]
puts $listing "chain\tposition\tinstance\tcell\tclock\tinversion\tlatches"
set summary {}
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set order($chain) {}
  set sources [list [list [$port getNet] 0]]
  set inversion 0
  set clocks {}
  set lockups {}
  set buffers 0
  set position 0
  set last "scan_in\[$chain\]"
  while 1 {
    set found {}
    foreach entry $sources {
      lassign $entry net flip
      lappend found {*}[reach $net [expr {$inversion ^ $flip}] {} 0]
    }
    if {![llength $found]} {
      fail "chain $chain: $last reaches no scan data pin or scan output, after $position flops"
      break
    }
    if {[llength $found] > 1} {
      set names [lmap entry $found {[lindex $entry 1] getName}]
      fail "chain $chain: $last reaches [llength $found] scan data pins or outputs ([join $names {, }])"
      break
    }
    lassign [lindex $found 0] type target inversion latches hops
    lappend lockups {*}$latches
    incr buffers $hops
    if {$type eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain: ends on [$target getName] after $position flops"
      }
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      fail "chain $chain: [$target getName] is reached again (already on chain [dict get $on_chain [$target getName]])"
      break
    }
    dict set on_chain [$target getName] $chain
    lappend order($chain) $target
    set clock [clock_source $target CLK]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    puts $listing [join [list $chain $position [$target getName] [[$target getMaster] getName] $clock \
      $inversion [join [lmap latch $latches {$latch getName}] ,]] \t]
    incr position
    set last [$target getName]
    set sources [output_nets $target]
  }

  set expected [expr {$chain == 7 ? "axil_clk" : "clk"}]
  if {[llength $clocks] && $clocks ne [list $expected]} {
    fail "chain $chain: clocked from [join $clocks {, }], expected $expected only"
  }
  foreach latch $lockups {
    dict set on_chain [$latch getName] $chain
  }
  lappend summary [list $chain $position [join $clocks +] $inversion [llength $lockups] $buffers]
}
close $listing

# COVERAGE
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

set unchained {}
set spares 0
foreach inst [$block getInsts] {
  if {[kind $inst] ni {flop scan_flop latch sequential} || [dict exists $on_chain [$inst getName]]} continue
  if {[idle_spare $inst]} {
    incr spares
  } else {
    lappend unchained "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {$spares} {
  puts "$spares spare flops with clock pins tied low left out"
}
foreach name [lrange $unchained 0 9] {
  fail "$name is on no chain"
}
if {[llength $unchained] > 10} {
  fail "[expr {[llength $unchained] - 10}] more sequential cells are on no chain"
}

set table [open $::env(SUMMARY) w]
puts $table "chain\tlength\tclock\tinversion\tlatches\tbuffers"
foreach entry $summary {
  puts $table [join $entry \t]
}
close $table

# DELIBERATE BREAK
# The netlist alone is broken after the trace, so the simulation must find the cut on its own:
# the scan input of the middle flop of the chain is tied low.
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  set chain $::env(BREAK)
  if {![info exists order($chain)] || ![llength $order($chain)]} {
    puts "ERROR chain $chain has no flops to break"
    exit 2
  }
  set victim [lindex $order($chain) [expr {[llength $order($chain)] / 2}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_shift_break_tie]
  set low [odb::dbNet_create $block scan_shift_break_low]
  [$tie findITerm L_LO] connect $low
  [$victim findITerm SCD] disconnect
  [$victim findITerm SCD] connect $low
  puts "BREAK chain $chain: SCD of [$victim getName], position [expr {[llength $order($chain)] / 2}], tied low"
}

# NETLIST
# Verilator refuses an instance that shares its name with a net (the flow's tie cells do), so such
# instances are renamed in the written netlist only.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}

# Fill, decap and tap cells have no signal pins and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
if {$failures} {
  puts "ERROR $failures trace failures"
  exit 1
}
puts "TRACE PASS"
