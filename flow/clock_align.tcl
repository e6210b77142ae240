# GATED BRANCH ALIGNMENT ON EXTRACTED PARASITICS
# Sourced by flow/eco.tcl. The tree is built and aligned with placement parasitics, and routing then
# moved the registers of single gates by up to 0.06 ns against the mean of clk, which took the skew
# from 0.298 ns at the tree stage to 0.360 ns on the routed database of a working build of 3625453.
# With the routed database's extracted parasitics loaded, every gated branch whose registers leave a
# window around the clock's mean gets a new tap in the tree, a node whose latency brings them back
# into it. The taps are chosen for all gates from one reading of the latencies, the branches furthest
# out first, and a node takes at most eight loads, the kit's fanout limit.

namespace eval ::spf_align {}

proc ::spf_align::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# The registers behind a gate, through its buffers, as database instances
proc ::spf_align::registers {gate} {
  set found {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
          lappend found $inst
          continue
        }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# Nets of the clock's tree that a gate can tap: outputs of buffers that are not behind a gate and
# drive no macro, with their drivers' latency at the slow corner, in ns
proc ::spf_align::taps {clock} {
  set found {}
  set front [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend next [$output getNet]
        set macro 0
        foreach load [loads [$output getNet]] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set macro 1
          }
        }
        if {!$macro} {
          dict set found [$output getNet] [pin_latency "[$inst getName]/X" $clock]
        }
      }
    }
    set front $next
  }
  return $found
}

# Latency of a pin at a corner, in ns, midway between early and late
proc ::spf_align::pin_latency {name clock {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    utl::error FLW 990 "$name has no $corner-corner latency of $clock."
  }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# An SRAM's clock pin must lead every register in the fanin of its inputs by 0.50 to 1.05 ns at the
# slow corner and by 0.20 to 1.05 ns at the fast one (the specification's Clocking section, checked by
# scripts/clock_report.tcl). For each register that drives an SRAM, the shifts that keep its lead
# inside those bounds less a guard of 0.03 ns, as {corner {low high}} in ns.
proc ::spf_align::sram_bounds {clock latency} {
  set bounds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"} continue
    set name [$inst getName]
    set arrival [dict create]
    foreach corner {slow fast} {
      dict set arrival $corner [pin_latency $name/A_CLK $clock $corner]
    }
    set inputs {}
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $input lib_pin_name] ni {A_CLK A_BIST_CLK}} {
        lappend inputs $input
      }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set register [[sta::sta_to_db_inst [$start instance]] getName]
      if {![dict exists $latency $register]} continue
      foreach {corner floor} {slow 0.50 fast 0.20} {
        set lead [expr {[dict get $latency $register $corner] - [dict get $arrival $corner]}]
        set low [expr {$floor + 0.03 - $lead}]
        set high [expr {1.05 - 0.03 - $lead}]
        if {[dict exists $bounds $register $corner]} {
          lassign [dict get $bounds $register $corner] old_low old_high
          set low [expr {max($low, $old_low)}]
          set high [expr {min($high, $old_high)}]
        }
        dict set bounds $register $corner [list $low $high]
      }
    }
  }
  return $bounds
}

# Moves the gates of clock whose registers leave the window of width ns around the mean of all its
# registers at the slow corner, where reach um from the gate a tap of the right latency has room and
# the shift keeps every SRAM lead. Returns the number of gates moved; each move goes to the log.
proc ::spf_align::align {clock width reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow] || ![dict exists $means fast]} {
    utl::error FLW 991 "No slow- and fast-corner latency of $clock registers."
  }
  set mean [expr {[dict get $means slow] * 1e9}]
  # {register {corner ns}}, absolute
  set latency [dict create]
  dict for {pin corners} $pins {
    set register [[sta::sta_to_db_inst [$pin instance]] getName]
    foreach corner {slow fast} {
      dict set latency $register $corner [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  set sram [sram_bounds $clock $latency]
  set half [expr {$width / 2.0}]

  # Each gate of the clock with its registers' earliest and latest arrival against the mean, and the
  # shifts that its SRAM leads allow at each corner
  set gates {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set times {}
    set allowed [dict create slow {-1e9 1e9} fast {-1e9 1e9}]
    foreach register [registers $inst] {
      set key [$register getName]
      if {![dict exists $latency $key]} continue
      lappend times [expr {[dict get $latency $key slow] - $mean}]
      if {![dict exists $sram $key]} continue
      foreach corner {slow fast} {
        lassign [dict get $allowed $corner] low high
        lassign [dict get $sram $key $corner] sram_low sram_high
        dict set allowed $corner [list [expr {max($low, $sram_low)}] [expr {min($high, $sram_high)}]]
      }
    }
    if {![llength $times]} continue
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set out [expr {max($late - $half, -$half - $early, 0.0)}]
    if {$out > 0.0} {
      lappend gates [list $out $inst $early $late $allowed]
    }
  }
  utl::report [format "%s: mean latency %.3f ns, %d gates with registers more than %.3f ns from it" \
    $clock $mean [llength $gates] $half]
  if {![llength $gates]} {
    return 0
  }

  # Free places on each tap, counted before any move, and its latency at both corners
  set taps [taps $clock]
  set room [dict create]
  set fast [dict create]
  dict for {net time} $taps {
    dict set room $net [expr {8 - [llength [loads $net]]}]
    dict set fast $net [pin_latency "[[[$net getFirstOutput] getInst] getName]/X" $clock fast]
  }

  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $gates] {
    lassign $entry out inst early late allowed
    set pin [$inst findITerm CLK]
    set old [$pin getNet]
    if {![dict exists $taps $old]} {
      utl::report "[$inst getName]: its tap is no node of the $clock tree, left"
      continue
    }
    set now [dict get $taps $old]
    set now_fast [dict get $fast $old]

    # The shifts that keep the registers inside the window; a branch wider than the window is
    # centred on the mean.
    set low [expr {-$half - $early}]
    set high [expr {$half - $late}]
    if {$low > $high} {
      set low [set high [expr {-($early + $late) / 2.0}]]
    }
    set aim [expr {($low + $high) / 2.0}]
    lassign [dict get $allowed slow] slow_low slow_high
    lassign [dict get $allowed fast] fast_low fast_high
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_cost 0.0
    dict for {net time} $taps {
      if {$net eq $old || [dict get $room $net] < 1} continue
      set shift [expr {$time - $now}]
      set shift_fast [expr {[dict get $fast $net] - $now_fast}]
      if {$shift < $low - 0.02 || $shift > $high + 0.02} continue
      if {$shift < $slow_low || $shift > $slow_high || $shift_fast < $fast_low || $shift_fast > $fast_high} continue
      lassign [[$net getFirstOutput] getAvgXY] found x y
      set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      if {$distance > $reach} continue
      # About 0.02 ns of wire delay for every 200 um to the gate
      set cost [expr {abs($shift + $distance * 1e-4 - $aim)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_shift $shift
        set best_fast $shift_fast
      }
    }
    if {$best eq ""} {
      utl::report [format "%s: registers %.3f to %.3f ns from the mean of %s, no tap within %.0f um shifts them by %.3f to %.3f ns within its SRAM leads" \
        [$inst getName] $early $late $clock $reach $low $high]
      continue
    }
    $pin disconnect
    $pin connect $best
    dict incr room $best -1
    dict incr room $old
    incr moved
    utl::report [format "%s: registers %.3f to %.3f ns from the mean of %s, moved from %s to %s, %+.3f ns slow, %+.3f ns fast" \
      [$inst getName] $early $late $clock [$old getName] [$best getName] $best_shift $best_fast]
  }
  return $moved
}

# Logs the earliest, mean and latest register latency of both clocks over both trees at each corner,
# as the own clock report measures skew.
proc ::spf_align::report_spread {label} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set times {}
    foreach clock {clk axil_clk} {
      lassign [::clock_arrival::measure $clock] name pins means
      dict for {pin corners} $pins {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    utl::report [format "%s, %s corner: registers %.3f to %.3f ns, skew %.3f ns over both trees" \
      $label $corner $early $late [expr {$late - $early}]]
  }
}
