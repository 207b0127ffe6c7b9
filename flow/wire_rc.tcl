# Wire estimates for the stages after placement

# The technology LEF's capacitance leaves out coupling. Extraction of a routed block with
# the max calibre rules gave 0.18 fF/um on signal nets, 2.2 times the LEF's figure, and
# slack 1.5 ns worse than the estimate, so the estimates take the LEF's values scaled by 2.2.
foreach {layer resistance capacitance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_wire_rc -signal -layer $::env(SIGNAL_RC_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
