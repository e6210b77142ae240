# SHARED TIE CELLS
# Every IHP flop has a reset pin, so each flop without a reset needs a tie cell. The stock repair gives
# every load its own cell, so it is skipped, and the loads of each constant are shared out here in
# groups of eight, the kit's fanout limit. A group takes loads of one module instance in name order,
# so the bits of a register share a cell and the placer puts it beside them.
set block [ord::get_db_block]
set fanout 8
set removed 0
set added 0

set tie_pins [dict create {*}$::env(TIEHI_CELL_AND_PORT) {*}$::env(TIELO_CELL_AND_PORT)]
set ties {}
foreach inst [$block getInsts] {
  if {[dict exists $tie_pins [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

foreach tie $ties {
  set master [$tie getMaster]
  set pin [dict get $tie_pins [$master getName]]
  set output [$tie findITerm $pin]
  set net [$output getNet]
  if {$net eq "NULL"} continue

  # Loads by module instance
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    # An SRAM's pins share the cells of its wrapper's registers, and the copies of a reset
    # synchronizer, which are placed together, share theirs.
    set scope [regsub {\.[^.]*$} $name ""]
    regsub {\.g_copy\\\[[0-9]+\\\]$} $scope "" scope
    dict lappend groups $scope [list "$name/[[$iterm getMTerm] getName]" $iterm]
  }
  set ports [$net getBTerms]

  set kind [expr {[$master getName] eq [lindex $::env(TIEHI_CELL_AND_PORT) 0] ? "high" : "low"}]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  foreach bterm $ports {
    $bterm disconnect
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr removed

  # A port keeps a cell and a net of its own name, so that no two ports share a net.
  foreach bterm $ports {
    set cell [odb::dbInst_create $block $master tie_${kind}_$added]
    set shared [odb::dbNet_create $block [$bterm getName]]
    [$cell findITerm $pin] connect $shared
    $bterm connect $shared
    incr added
  }

  # One cell for each group of eight
  dict for {scope loads} $groups {
    set loads [lsort -dictionary -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      # A net may not share its cell's name, since Verilog and SPEF readers take the net for the cell.
      set cell [odb::dbInst_create $block $master tie_${kind}_$added]
      set shared [odb::dbNet_create $block tie_${kind}_net_$added]
      [$cell findITerm $pin] connect $shared
      foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
        [lindex $load 1] connect $shared
      }
      incr added
    }
  }
}
utl::report "Replaced $removed tie cells by $added, each driving at most $fanout loads."
