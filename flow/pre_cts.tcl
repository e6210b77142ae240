# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net, so that the tree balances the registers alone. They
# return after the tree is built, at an earlier point of it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::report "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."
