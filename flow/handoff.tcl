set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set out $::env(OUT)
file mkdir $out

# LIBRARIES AND DATABASE
# Extraction reads its SPEF back at both corners, so both corners are loaded.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# NETLISTS
# Only the fillers are left out, which hold no devices and connect to nothing. The antenna diodes stay
# in both netlists, because they are devices in the GDS and loads in the SPEF.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out/spf.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out/spf_power.v

# ABSTRACT
# The tool writes the pins, the TopMetal1 straps among them as VDD and VSS, and one obstruction a
# layer that also covers the pins and stops short of the east edge. The obstructions are written
# again over the whole die on Metal1 to Metal5 and TopMetal1, with every pin shape cut out at the
# layer's spacing so that the chip can reach it. TopMetal2 stays free.
proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend kept $box
      continue
    }
    if {$cx0 > $x0} { lappend kept [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend kept [list $cx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $cx0)}]
    set right [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend kept [list $left $y0 $right $cy0] }
    if {$cy1 < $y1} { lappend kept [list $left $cy1 $right $y1] }
  }
  return $kept
}

set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set obstruction "  OBS\n"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set spacing [[$tech findLayer $name] getSpacing]
  set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {[dict exists $pin_shapes $name]} {
    foreach shape [dict get $pin_shapes $name] {
      lassign $shape x0 y0 x1 y1
      set boxes [subtract $boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
    }
  }
  append obstruction "    LAYER $name ;\n"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    append obstruction "      RECT " [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]] " ;\n"
  }
}
append obstruction "  END\n"

set abstract $out/spf.lef.tool
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set lef [read $file]
close $file
file delete $abstract
if {[regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef] != 1} {
  utl::error FLW 961 "The abstract holds no obstruction block to replace."
}
if {[string match "*TopMetal2*" $lef]} {
  utl::error FLW 962 "The abstract uses TopMetal2, which belongs to the chip."
}
set file [open $out/spf.lef w]
puts -nonewline $file $lef
close $file

# PARASITICS
# Written last, because extraction drops the router's patches from the database in memory.
source $root/flow/extract.tcl
spf_extract $out/spf.spef
file delete $out/spf.spef
file rename -force $out/spf.slow.spef $out/spf_slow_1p08V_125C.spef
file rename -force $out/spf.fast.spef $out/spf_fast_1p32V_m40C.spef

# SLICE SCRIPT
file mkdir $out/slices
file copy -force $root/flow/slices.tcl $out/slices/slices.tcl
file copy -force $root/flow/handoff_slice_check.tcl $out/slices/check_slices.tcl
set file [open $out/README w]
puts $file "spf hand-off views, written by make handoff from the final database of the block.

spf.gds                      layout, the SRAMs as the kit's RM_IHPSG13_1P_512x64_c2_bm_bist
spf.lef                      abstract: signal pins on Metal2 and Metal3 at the die edge, VDD and VSS
                             on the TopMetal1 straps, Metal1 to Metal5 and TopMetal1 obstructed
spf_slow_1p08V_125C.lib      timing models of the functional mode (scan_en and test_mode at 0)
spf_fast_1p32V_m40C.lib
spf.v, spf_power.v           netlist without and with supply connections, without the fillers
spf_slow_1p08V_125C.spef     extracted parasitics, capacitance scaled by 1.12
spf_fast_1p32V_m40C.spef     extracted parasitics, capacitance scaled by 0.88
spf_func.sdc, spf_shift.sdc  constraints of the functional and scan shift modes
slices/                      bit-slice placement and its check

The slice script places the correlator's window taps, lane accumulators and normalizer input
registers lane by lane from west to east under cur0 and cur1, bits from south to north, and fixes
them. To use it on spf.v in a new floorplan, place the seven SRAMs first (north row prev0, prev1,
cur0, cur1, south row ref0 to ref2) with their halos as placement blockages, then, before global
placement, in OpenROAD:

    set ::env(RESULTS_DIR) DIR
    source slices/slices.tcl

It writes the sites to DIR/slices.tsv. After the final repair, this fails when a sliced flop is
missing or more than 2 um from its site (SITES names another sites file):

    source slices/check_slices.tcl"
close $file
