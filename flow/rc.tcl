# WIRE PARASITICS PER CORNER
# The platform's layer values put three to five times the extracted resistance on Metal2 and Metal3
# and half the capacitance on Metal5. These are fitted by scripts/rc_calibration.py to the kit's
# extraction of the third route's ECO database, in kohm and pF per um, with the capacitance taken 7%
# lower, which brings global route's setup estimates within 0.12 ns of extraction on average, still
# pessimistic (runs/correlation.rst). Sign-off scales the extraction's capacitance by 1.12 at the slow
# corner and 0.88 at the fast one and gives each cut the resistance below, and so do these.
source $::env(PLATFORM_DIR)/setRC.tcl

set spf_layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 4.556E-04 1.338E-04
  Metal3 4.439E-04 1.549E-04
  Metal4 4.368E-04 1.226E-04
  Metal5 4.414E-04 1.521E-04
}
set spf_via_resistance {
  Via1 20.0E-3
  Via2 20.0E-3
  Via3 20.0E-3
  Via4 20.0E-3
  TopVia1 4.0E-3
  TopVia2 2.2E-3
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $spf_layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $spf_via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance 4.45E-04 -capacitance [expr {1.444E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 4.40E-04 -capacitance [expr {1.376E-04 * $scale}]
}
