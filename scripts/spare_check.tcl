set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# An input that cannot be read ends the check, with the verdict still on the last line.
proc stop {message} {
  global faults
  puts "ERROR $message"
  puts "SPARE CHECK FAIL: [expr {$faults + 1}] faults"
  exit 2
}

foreach name {ODB CLUSTERS CELLS USED} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "set $name to an existing file"
  }
}

# Lines of a plan file without its comments, the header checked and the comments returned apart
proc plan_lines {path header} {
  if {[catch {open $path} file]} {
    stop "cannot read $path: $file"
  }
  set comments {}
  set lines {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match #* $line]} {
      lappend comments $line
    } else {
      lappend lines $line
    }
  }
  close $file
  if {[lindex $lines 0] ne $header} {
    stop "$path does not start with the header $header"
  }
  return [list [lrange $lines 1 end] $comments]
}

# CELL PLAN
set kinds {}
lassign [plan_lines $::env(CELLS) kind,master,count,inputs] lines
foreach line $lines {
  set fields [split $line ,]
  lassign $fields kind master count inputs
  if {[llength $fields] != 4 || ![regexp {^[a-z0-9]+$} $kind] || ![string is integer -strict $count] || $count < 1} {
    stop "unreadable line in $::env(CELLS): $line"
  }
  if {[dict exists $kinds $kind]} {
    stop "kind $kind is listed twice in $::env(CELLS)"
  }
  dict set kinds $kind [dict create master $master count $count inputs [lsort $inputs]]
}
if {![dict exists $kinds tie] || [dict get $kinds tie master] ne "sg13g2_tielo"} {
  stop "$::env(CELLS) lists no sg13g2_tielo tie cells"
}

# CLUSTER PLAN
set clusters {}
lassign [plan_lines $::env(CLUSTERS) cluster,region,x,y] lines comments
foreach line $lines {
  set fields [split $line ,]
  lassign $fields name region x y
  if {[llength $fields] != 4 || ![regexp {^spare_c[0-9]+$} $name] || ![string is double -strict $x] || \
      ![string is double -strict $y]} {
    stop "unreadable line in $::env(CLUSTERS): $line"
  }
  if {[dict exists $clusters $name]} {
    stop "cluster $name is listed twice in $::env(CLUSTERS)"
  }
  dict set clusters $name [dict create region $region x $x y $y]
}
if {![dict size $clusters]} {
  stop "$::env(CLUSTERS) lists no cluster"
}

if {[info exists ::env(REACH)] && $::env(REACH) ne ""} {
  set reach $::env(REACH)
  set reach_source "REACH"
} elseif {[regexp {check ([0-9.]+) um} [join $comments \n] -> reach]} {
  set reach_source "the plan's check bound"
} else {
  stop "$::env(CLUSTERS) gives no check bound (check N um), and REACH is not set"
}
if {![string is double -strict $reach] || $reach <= 0} {
  stop "reach bound $reach is not a positive number"
}

# The spare that a name in the plan stands for, as {cluster kind index}, or "" for any other name
proc planned {name} {
  global clusters kinds
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)_(0|[1-9][0-9]*)$} $name -> cluster kind index]} {
    return ""
  }
  if {![dict exists $clusters $cluster] || ![dict exists $kinds $kind] || $index >= [dict get $kinds $kind count]} {
    return ""
  }
  return [list $cluster $kind $index]
}

# USED SPARES
if {[catch {open $::env(USED)} file]} {
  stop "cannot read $::env(USED): $file"
}
set used {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {![regexp {^\S+$} $line] || [planned $line] eq "" || [lindex [planned $line] 1] eq "tie"} {
    stop "unreadable line in $::env(USED), not one planned spare: $line"
  }
  dict set used $line 1
}
close $file

# DATABASE
if {[catch {read_db $::env(ODB)} message]} {
  stop "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(ODB) holds no design"
}
set dbu [$block getDefUnits]
set db [ord::get_db]
dict for {kind plan} $kinds {
  set master [$db findMaster [dict get $plan master]]
  if {$master eq "NULL"} {
    stop "the database has no master [dict get $plan master] for $kind"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  if {[lsort $pins] ne [dict get $plan inputs]} {
    stop "$kind lists inputs {[dict get $plan inputs]}, but [dict get $plan master] has {[lsort $pins]}"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc untouch {inst} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  return $held
}

# SELF TEST
# In this session only, SELFTEST=load connects the first unused spare's output to a register's D pin,
# SELFTEST=untied opens that spare's first input, SELFTEST=tie moves a tie net's loads onto the
# cluster's first tie net, SELFTEST=touch clears the spare's dont_touch and SELFTEST=cluster deletes
# the first cluster's cells and tie nets. A dont_touch cell's pins cannot be connected, so the flag
# is cleared for the edit and set again after it.
set selftest [expr {[info exists ::env(SELFTEST)] ? $::env(SELFTEST) : ""}]
if {$selftest ni {"" load untied tie touch cluster}} {
  stop "SELFTEST is $selftest, not load, untied, tie, touch or cluster"
}
if {$selftest ne ""} {
  set victim NULL
  foreach cluster [dict keys $clusters] {
    dict for {kind plan} $kinds {
      if {$kind eq "tie"} continue
      set inst [$block findInst ${cluster}_${kind}_0]
      if {$inst ne "NULL" && ![dict exists $used [$inst getName]]} {
        set victim $inst
        break
      }
    }
    if {$victim ne "NULL"} break
  }
  if {$victim eq "NULL"} {
    stop "SELFTEST=$selftest finds no unused spare to break"
  }
  set cluster [lindex [planned [$victim getName]] 0]
  switch $selftest {
    load {
      set register NULL
      foreach inst [$block getInsts] {
        if {[$inst findITerm Q] ne "NULL" && [$inst findITerm D] ne "NULL" && ![string match spare_* [$inst getName]]} {
          set register $inst
          break
        }
      }
      set output [$victim getFirstOutput]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block selftest_spare_load]
      }
      set held [untouch $victim]
      $output connect $net
      $victim setDoNotTouch $held
      set held [untouch $register]
      [$register findITerm D] disconnect
      [$register findITerm D] connect $net
      $register setDoNotTouch $held
      puts "SELFTEST [$victim getName]/[[$output getMTerm] getName] drives [$register getName]/D"
    }
    untied {
      set input [lindex [dict get $kinds [lindex [planned [$victim getName]] 1] inputs] 0]
      set held [untouch $victim]
      [$victim findITerm $input] disconnect
      $victim setDoNotTouch $held
      puts "SELFTEST [$victim getName]/$input disconnected"
    }
    tie {
      set target [[[$block findInst ${cluster}_tie_0] findITerm L_LO] getNet]
      set source [[[$block findInst ${cluster}_tie_1] findITerm L_LO] getNet]
      set moved 0
      foreach iterm [$source getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set held [untouch [$iterm getInst]]
        $iterm disconnect
        $iterm connect $target
        [$iterm getInst] setDoNotTouch $held
        incr moved
      }
      puts "SELFTEST $moved loads moved from [$source getName] onto [$target getName]"
    }
    touch {
      $victim setDoNotTouch 0
      puts "SELFTEST [$victim getName] no longer dont_touch"
    }
    cluster {
      set doomed [lmap inst [$block getInsts] {expr {[string match ${cluster}_* [$inst getName]] ? $inst : [continue]}}]
      set nets {}
      foreach inst $doomed {
        $inst setDoNotTouch 0
        if {[string match ${cluster}_tie_* [$inst getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
      foreach inst $doomed {
        odb::dbInst_destroy $inst
      }
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      puts "SELFTEST $cluster: [llength $doomed] cells and [llength $nets] tie nets deleted"
    }
  }
}

# SPARES IN THE DATABASE
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set spare [planned $name]
  if {$spare eq ""} {
    fault "$name is no cell of the spare plan"
    continue
  }
  lassign $spare cluster kind
  if {[[$inst getMaster] getName] ne [dict get $kinds $kind master]} {
    fault "$name is [[$inst getMaster] getName], not [dict get $kinds $kind master]"
    continue
  }
  dict lappend found $cluster $inst
}
foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL"} {
    fault "$name is listed as used but is not in the database"
  }
}

# CLUSTERS
set centres [dict create]
dict for {cluster plan} $clusters {
  if {![dict exists $found $cluster]} {
    fault "$cluster ([dict get $plan region]) is missing from the database"
    continue
  }
  set insts [dict get $found $cluster]
  set counts {}
  set short {}
  dict for {kind content} $kinds {
    set count [llength [lsearch -all -glob [lmap inst $insts {$inst getName}] ${cluster}_${kind}_*]]
    lappend counts "$kind $count/[dict get $content count]"
    if {$count < [dict get $content count]} {
      lappend short "$kind $count of [dict get $content count]"
    }
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set point [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  dict set centres $cluster $point
  set planned_point [list [expr {[dict get $plan x] * $dbu}] [expr {[dict get $plan y] * $dbu}]]
  puts [format "%s %s: %s, centre %.2f %.2f um, %.1f um from the plan" $cluster [dict get $plan region] \
    [join $counts {, }] [um [lindex $point 0]] [um [lindex $point 1]] [distance $point $planned_point]]
  if {[llength $short]} {
    fault "$cluster is incomplete: [join $short {, }]"
  }
}

# SPARE CONNECTIONS
# Every unused spare drives no load, every input is tied low by its own cluster's tie cells, no tie net
# carries more than 8 pins, and the spares are dont_touch. Used spares are listed and not checked.
set checked 0
dict for {cluster insts} $found {
  foreach inst $insts {
    set name [$inst getName]
    set kind [lindex [planned $name] 1]
    if {$kind eq "tie"} {
      set net [[$inst findITerm L_LO] getNet]
      if {$net ne "NULL" && [loads $net] > 8} {
        fault "$name drives [loads $net] pins on [$net getName], above 8"
      }
      continue
    }
    if {[dict exists $used $name]} {
      set driven 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          incr driven [loads [$iterm getNet]]
        }
      }
      puts "used $name ([[$inst getMaster] getName]), driving $driven pins"
      continue
    }
    incr checked
    if {![$inst isDoNotTouch]} {
      fault "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [loads $net] > 0} {
          fault "$name is unused, but its $pin drives [loads $net] pins on [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        fault "$name/$pin is not connected"
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp "^${cluster}_tie_\[0-9\]+\$" [[$driver getInst] getName]] || \
          [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        fault "$name/$pin is on [$net getName], not on a tie net of $cluster"
      }
    }
  }
}
puts "[dict size $used] spares used, $checked unused spares checked"

# REACH
# Registers are the cells with a Q and a CLK pin, and port registers are found as the floorplan check
# finds them.
proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc port_registers {block} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(cur|ref|prev|out|csr)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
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
      continue
    }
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
  return [lsort -unique $flops]
}

proc nearest {point points} {
  set best ""
  dict for {name other} $points {
    set length [distance $point $other]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $name $length]
    }
  }
  return $best
}

set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}
set ports [port_registers $block]
foreach {label group} [list registers $registers "port registers" $ports] {
  if {![llength $group]} {
    stop "the database has no $label"
  }
  if {![dict size $centres]} {
    fault "no cluster in the database is within reach of the $label"
    continue
  }
  set worst {"" -1 ""}
  foreach inst $group {
    lassign [nearest [centre $inst] $centres] cluster length
    if {$length > [lindex $worst 1]} {
      set worst [list [$inst getName] $length $cluster]
    }
  }
  lassign $worst name length cluster
  set message [format "%d %s, the farthest %s at %.1f um from %s" [llength $group] $label $name $length $cluster]
  if {$length > $reach} {
    fault "$message, above the $reach um of $reach_source"
  } else {
    puts "$message, within the $reach um of $reach_source"
  }
}

# CLOCK AND SCAN ENABLE SLOTS
# Each tree is walked from its root through buffers and inverters, as the motion ECO walks it. A leaf
# net drives registers, and it has a free slot below 8 loads. The gated branches start at the clock
# gates' outputs, so the free trees end at the gates.
proc tree {root} {
  set nets [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$inst findITerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    dict set nets $net $registers
  }
  return $nets
}

proc driver_centre {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    return [centre $bterm]
  }
  stop "[$net getName] has no driver"
}

# Nets of a tree with fewer than 8 loads, by name, as their drivers' centres and their loads
proc free_slots {nets leaves_only} {
  set slots [dict create]
  dict for {net registers} $nets {
    if {($leaves_only && !$registers) || [loads $net] >= 8} continue
    dict set slots [$net getName] [list {*}[driver_centre $net] [loads $net]]
  }
  return $slots
}

set trees {}
foreach port {clk axil_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the $port port"
  }
  lappend trees $port [free_slots [tree [$bterm getNet]] 1]
}
set gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend trees [$inst getName] [free_slots [tree [$output getNet]] 1]
  incr gates
}
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  stop "no net on the scan_en port"
}
lappend trees scan_en [free_slots [tree [$bterm getNet]] 0]
puts "clk and axil_clk trees, $gates gated branches and the scan_en tree, nearest net with a free slot:"

dict for {cluster point} $centres {
  foreach {root slots} $trees {
    set best [nearest $point $slots]
    if {$best eq ""} {
      puts [format "  %s %-45s none with a free slot" $cluster $root]
    } else {
      lassign $best net length
      puts [format "  %s %-45s %-40s %d loads %7.1f um" $cluster $root $net [lindex [dict get $slots $net] 2] $length]
    }
  }
}

if {$faults} {
  puts "SPARE CHECK FAIL: $faults faults"
  exit 1
}
puts "SPARE CHECK PASS"
