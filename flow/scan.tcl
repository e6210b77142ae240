# SCAN FLOPS
# Every flop becomes its scan twin here, before the power grid: scan_replace crashes on IHP once the
# grid is built.
scan_replace

# SCAN ENABLE
# Every scan flop shifts on scan_en. The scan data inputs stay open until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  $pin connect $scan_enable
  incr count
}
utl::report "Connected $count scan flops to scan_en."
