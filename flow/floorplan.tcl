# DIE FROM THE STARTING UTILIZATION
# Until the outline is frozen in DIE_AREA and CORE_AREA, the die is sized here from the synthesized
# netlist. Cells are counted as global placement will see them: without the synthesis buffers, which
# the floorplan removes, and with every flop at the area of its scan twin.
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_buf_* $name]} {
      continue
    }
    set twin [$db findMaster sg13g2_s[string range $name 7 end]]
    if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
  }

  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(SPF_UTILIZATION)}]
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set aspect $::env(SPF_ASPECT)

  # The margin is rounded up to whole sites and rows, and the die height solves
  # (aspect h - 2 mx) (h - 2 my) = core area.
  set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
  set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
  set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
  set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set rows [expr {round(($height - 2.0 * $margin_y) / $row_height)}]
  set height [expr {2.0 * $margin_y + $rows * $row_height}]
  set sites [expr {round(($aspect * $height - 2.0 * $margin_x) / $site_width)}]
  set width [expr {2.0 * $margin_x + $sites * $site_width}]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
  utl::report [format "Die estimate: cells %.0f um2, macros %.0f um2, %s%% gives a core of %.0f um2" \
    $cell_area $macro_area $::env(SPF_UTILIZATION) $core_area]
  utl::report "Die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
}
