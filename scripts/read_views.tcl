set root [file normalize [file dirname [info script]]/..]
set views $::env(VIEWS)
set work $::env(WORK)
set view $::env(VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {slow {slow_1p08V_125C slow_1p08V_125C func} fast {fast_1p32V_m40C fast_1p32V_m55C shift}}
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
    # Both clocks need their insertion delays and setup, hold and clock-to-output arcs.
    set corner $::env(CORNER)
    set name spf_[lindex [dict get $corners $corner] 0]
    read_liberty $views/$name.lib
    set cell [get_lib_cells -quiet $name/spf]
    if {$cell eq ""} {
      puts "FAIL liberty_$corner: $name.lib holds no cell spf"
      exit 1
    }
    set ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} {
        lappend ports [get_name $pin]
      }
    }
    set arcs [dict create]
    foreach arc [$cell timing_arc_sets] {
      set clock [expr {[string match "*clock tree path" [$arc role]] ? [$arc to] : [$arc from]}]
      dict incr arcs "[$arc role],[get_name $clock]"
    }
    foreach clock {clk axil_clk} {
      foreach role {{min clock tree path} {max clock tree path} setup hold {Reg Clk to Q}} {
        if {![dict exists $arcs $role,$clock]} {
          fault "no $role arc of $clock"
        }
      }
    }
    write_ports liberty_$corner $ports
    finish liberty_$corner "cell spf with [llength $ports] pins and [tcl::mathop::+ {*}[dict values $arcs]] arcs,\
      insertion delay, setup, hold and clock-to-output of both clocks"
  }

  netlist {
    # NETLIST, PARASITICS AND CONSTRAINTS
    # The SPEF must match the netlist without a warning and annotate every net that has a load,
    # and the SDC must read without the sign-off command's helper.
    set corner $::env(CORNER)
    lassign [dict get $corners $corner] cell_corner sram_corner mode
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
    finish netlist_$corner "[llength [get_cells *]] instances, [llength $srams] SRAMs,\
      [llength $ports] ports, spf_$cell_corner.spef annotates every loaded net, spf_$mode.sdc read"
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
