set root [file normalize [file dirname [info script]]/..]
set views $::env(VIEWS)
set work $::env(WORK)
set view $::env(VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set faults {}

proc fault {message} {
  lappend ::faults $message
}

proc finish {name summary} {
  if {[llength $::faults]} {
    foreach message [lrange $::faults 0 9] {
      puts "  $message"
    }
    set more [expr {[llength $::faults] > 1 ? ", and [expr {[llength $::faults] - 1}] more" : ""}]
    puts "FAIL $name: [lindex $::faults 0]$more"
    exit 1
  }
  puts "PASS $name: $summary"
}

proc write_ports {name ports} {
  set file [open $::work/ports.$name w]
  puts $file [join [lsort $ports] \n]
  close $file
}

proc read_cell_libraries {corner} {
  lassign [dict get $::corners $corner] cell_corner sram_corner
  read_liberty $::platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $::sram_dir/lib/${::sram}_$sram_corner.lib
}

switch $view {
  lef {
    # ABSTRACT
    # Every signal pin must sit on the die edge on Metal2 to Metal5, the supplies on TopMetal1,
    # obstructions must cover Metal1 to Metal5 and TopMetal1 but no pin of their layer, and
    # TopMetal2 must stay free.
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $views/spf.lef
    set master [[ord::get_db] findMaster spf]
    if {$master eq "NULL"} {
      puts "FAIL lef: spf.lef holds no macro spf"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$master getType] ne "BLOCK" || !$width || !$height} {
      fault "macro spf is [$master getType] of $width x $height"
    }
    set signal_layers {Metal2 Metal3 Metal4 Metal5}
    set shapes [dict create]
    set ports {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set type [$mterm getSigType]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $boxes]} {
        fault "pin $name has no shape"
      } elseif {$type in {POWER GROUND}} {
        lappend supplies $name
        foreach box $boxes {
          if {[lindex $box 0] ne "TopMetal1"} {
            fault "supply pin $name has a shape on [lindex $box 0]"
          }
        }
      } else {
        lappend ports $name
        set edge 0
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          if {$layer ni $signal_layers} {
            fault "pin $name has a shape on $layer"
          }
          if {$x0 <= 0 || $y0 <= 0 || $x1 >= $width || $y1 >= $height} {
            set edge 1
          }
        }
        if {!$edge} {
          fault "pin $name is not on the die edge"
        }
      }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
      fault "supply pins are {$supplies}, not VDD and VSS"
    }
    set covered {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      lappend covered $layer
      if {![dict exists $shapes $layer]} continue
      foreach shape [dict get $shapes $layer] {
        lassign $shape x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
          fault "an obstruction on $layer covers a pin at [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]"
        }
      }
    }
    set covered [lsort -unique $covered]
    if {$covered ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
      fault "obstructions on {$covered}, not on Metal1 to Metal5 and TopMetal1"
    }
    if {[dict exists $shapes TopMetal2]} {
      fault "pins on TopMetal2"
    }
    write_ports lef $ports
    set straps [expr {[dict exists $shapes TopMetal1] ? [llength [dict get $shapes TopMetal1]] : 0}]
    finish lef [format "%.2f x %.2f um, %d signal pins, %d supply shapes, obstructions on %s" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $ports] $straps \
      [join $covered ", "]]
  }

  liberty {
    # TIMING MODEL
    # Both clocks need their insertion delays and setup, hold and clock-to-output arcs. In scan
    # shift every scan input also needs setup and hold on its chain's clock, and every scan output
    # a clock-to-output arc from it.
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set cell_corner [lindex [dict get $corners $corner] 0]
    set name [expr {$mode eq "func" ? "spf_$cell_corner" : "spf_${mode}_$cell_corner"}]
    set session liberty_${mode}_$corner
    read_liberty $views/$name.lib
    set cell [get_lib_cells -quiet $name/spf]
    if {$cell eq ""} {
      puts "FAIL $session: $name.lib holds no cell spf"
      exit 1
    }
    set ports {}
    set names {}
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus_bit]} {
        lappend ports [get_name $pin]
        continue
      }
      set range ""
      if {[$pin is_bus]} {
        set bits {}
        set members [$pin member_iterator]
        while {[$members has_next]} {
          regexp {\[([0-9]+)\]$} [get_name [$members next]] -> bit
          lappend bits $bit
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      } else {
        lappend ports [get_name $pin]
      }
      lappend names [get_name $pin]
      lappend declarations "  [sta::liberty_port_direction $pin] $range[get_name $pin];"
      lappend connections ".[get_name $pin]([get_name $pin])"
    }
    set arcs [dict create]
    set outputs {}
    foreach arc [$cell timing_arc_sets] {
      set clock [expr {[string match "*clock tree path" [$arc role]] ? [$arc to] : [$arc from]}]
      dict incr arcs "[$arc role],[get_name $clock]"
      dict set arcs "[$arc role],[get_name $clock],[get_name [$arc to]]" 1
      if {[$arc role] eq "Reg Clk to Q"} {
        lappend outputs [list [get_name [$arc to]] [get_name $clock]]
      }
    }
    foreach clock {clk axil_clk} {
      foreach role {{min clock tree path} {max clock tree path} setup hold {Reg Clk to Q}} {
        if {![dict exists $arcs $role,$clock]} {
          fault "no $role arc of $clock"
        }
      }
    }
    if {$mode eq "shift"} {
      for {set chain 0} {$chain < 8} {incr chain} {
        set clock [expr {$chain == 7 ? "axil_clk" : "clk"}]
        foreach {role pin} [list setup scan_in\[$chain\] hold scan_in\[$chain\] {Reg Clk to Q} scan_out\[$chain\]] {
          if {![dict exists $arcs $role,$clock,$pin]} {
            fault "no $role arc from $clock to $pin"
          }
        }
      }
    }
    write_ports $session $ports

    # CLOCK-TO-OUTPUT
    # The model is placed in a netlist of its own, and each clock-to-output arc is timed into 20 fF.
    set wrapper $work/$session.v
    set file [open $wrapper w]
    puts $file "module wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  spf model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design wrapper
    set_load 0.020 [all_outputs]
    set delays {}
    foreach output [lsort -unique $outputs] {
      lassign $output pin clock
      set edges [get_timing_edges -from [get_pins model/$clock] -to [get_pins model/$pin]]
      if {[llength $edges] != 1} {
        fault "[llength $edges] timing edges from $clock to $pin in the netlist of the model"
        continue
      }
      set delay [expr {max([get_property $edges delay_max_rise], [get_property $edges delay_max_fall])}]
      lappend delays [list $pin,$clock $delay]
    }
    if {![llength $delays]} {
      fault "no clock-to-output delay timed"
    }
    set file [open $work/clock_to_output.${mode}_$corner w]
    foreach entry [lsort -index 0 $delays] {
      puts $file [format "%s %.4f" {*}$entry]
    }
    close $file
    set values [lsort -real [lmap entry $delays {lindex $entry 1}]]
    finish $session "cell spf of mode $mode with [llength $ports] pins and [llength [$cell timing_arc_sets]] arcs,\
      insertion delay, setup, hold and clock-to-output of both clocks[expr {$mode eq "shift" ? ", scan arcs of all 8 chains" : ""}],\
      clock-to-output [format %.3f [lindex $values 0]] to [format %.3f [lindex $values end]] ns into 20 fF on [llength $delays] outputs"
  }

  netlist {
    # NETLIST, PARASITICS AND CONSTRAINTS
    # The SPEF must match the netlist without a warning and annotate every net that has a load,
    # and the SDC must read without the sign-off command's helper.
    set mode $::env(MODE)
    set corner $::env(CORNER)
    lassign [dict get $corners $corner] cell_corner
    read_cell_libraries $corner
    read_verilog $views/spf.v
    link_design spf
    set srams [get_cells -quiet -filter "ref_name == $sram" *]
    if {[llength $srams] != 7} {
      fault "[llength $srams] SRAMs, not 7"
    }
    set ports [lmap port [get_ports *] {get_full_name $port}]
    write_ports netlist $ports

    read_spef $views/spf_$cell_corner.spef
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      if {$net in {"" NULL}} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr missing
        if {$missing <= 5} {
          puts "  $name drives a load without parasitics"
        }
      }
    }
    if {$missing} {
      fault "$missing drivers with loads are not annotated by spf_$cell_corner.spef"
    }

    read_sdc $views/spf_$mode.sdc
    set_propagated_clock [all_clocks]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {axil_clk clk}} {
      fault "spf_$mode.sdc defines the clocks {$clocks}"
    }

    # SLACK AGAINST SIGN-OFF
    # The timer checks recovery, removal and clock gating as sign-off's does. The worst setup and hold
    # must agree with sign-off's figures of this mode and corner within TOLERANCE ns.
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set slacks {}
    foreach {side check} {max setup min hold} {
      set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      set figure $::env(SIGNOFF_[string toupper $check])
      if {![string is double -strict $figure]} {
        fault "no sign-off figure of $check slack in $mode at $corner to compare with"
        continue
      }
      if {abs($slack - $figure) > $::env(TOLERANCE)} {
        fault [format "worst %s slack %.6f ns, sign-off's %.6f ns" $check $slack $figure]
      }
      lappend slacks [format "%s %.6f ns against sign-off's %.6f" $check $slack $figure]
    }

    # EVERY ENDPOINT AGAINST SIGN-OFF
    # The SRAM paths need not hold the worst slack of the block, so a latency on their clock pins can
    # leave both figures as they are. Each endpoint's worst setup and hold is therefore held to the
    # slack that sign-off lists for it in its timing facts.
    set listed [dict create]
    if {[catch {open $::env(SIGNOFF_FACTS)} file]} {
      fault "no sign-off timing facts: $file"
    } else {
      while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side role port value end
        if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $value]} {
          fault "unparsed line of $::env(SIGNOFF_FACTS): $line"
          break
        }
        set key [list [dict get {max setup min hold} $side] [string map {\\ {}} $end]]
        if {![dict exists $listed $key] || $value < [dict get $listed $key]} {
          dict set listed $key $value
        }
      }
      close $file
    }
    set timed [dict create]
    foreach {side check} {max setup min hold} {
      foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set key [list $check [string map {\\ {}} [get_full_name [$end pin]]]]
        set value [sta::time_sta_ui [$end slack]]
        if {![dict exists $timed $key] || $value < [dict get $timed $key]} {
          dict set timed $key $value
        }
      }
    }
    set apart {}
    set largest 0.0
    dict for {key value} $timed {
      if {![dict exists $listed $key]} {
        lappend apart "[lindex $key 1] ([lindex $key 0]) is timed here and not by sign-off"
        continue
      }
      set difference [expr {$value - [dict get $listed $key]}]
      set largest [expr {max($largest, abs($difference))}]
      if {abs($difference) > $::env(TOLERANCE)} {
        lappend apart [format "%s (%s) %.6f ns, sign-off's %.6f ns" {*}[lreverse $key] $value \
          [dict get $listed $key]]
      }
    }
    dict for {key value} $listed {
      if {![dict exists $timed $key]} {
        lappend apart "[lindex $key 1] ([lindex $key 0]) is timed by sign-off and not here"
      }
    }
    if {![dict size $listed] || ![dict size $timed]} {
      fault "endpoints timed: [dict size $timed] here, [dict size $listed] by sign-off"
    } elseif {[llength $apart]} {
      foreach line [lrange [lsort -dictionary $apart] 0 4] {
        puts "  $line"
      }
      fault "[llength $apart] of [dict size $timed] endpoint checks differ from sign-off's, such as [lindex [lsort -dictionary $apart] 0]"
    }
    lappend slacks [format "%d endpoint checks within %.6f ns of sign-off's" [dict size $timed] $largest]
    finish netlist_${mode}_$corner "[llength [get_cells *]] instances, [llength $srams] SRAMs,\
      [llength $ports] ports, spf_$cell_corner.spef annotates every loaded net, spf_$mode.sdc read,\
      worst [join $slacks {, }]"
  }

  power {
    # NETLIST WITH SUPPLIES
    read_cell_libraries slow
    read_verilog $views/spf_power.v
    link_design spf
    set ports [lmap port [get_ports *] {get_full_name $port}]
    write_ports power $ports
    finish power "[llength [get_cells *]] instances, [llength $ports] ports"
  }

  slices {
    # SLICE SCRIPT IN A NEW FLOORPLAN
    # The hand-off netlist gets the frozen outline and the flow's SRAM rows and halos, then the
    # packaged slice script and its check run on it.
    set config [open $root/flow/config.mk]
    foreach line [split [read $config] \n] {
      if {[regexp {^export (DIE_AREA|CORE_AREA|SPF_HALO) = (.*)$} $line -> name value]} {
        set ::env($name) $value
      }
    }
    close $config
    read_cell_libraries slow
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    read_verilog $views/spf.v
    link_design spf
    initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
    source $root/flow/macros.tcl
    set ::env(RESULTS_DIR) $work
    source $views/slices/slices.tcl
    source $views/slices/check_slices.tcl
    finish slices "slices.tcl placed $count flops of spf.v in a new floorplan, check_slices.tcl ran"
  }

  default {
    puts "FAIL $view: no such view"
    exit 1
  }
}
