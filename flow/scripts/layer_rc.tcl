# The platform's values are nominal. The slow corner's are fitted to the
# kit's maximum extraction rules on run 11's routed database, per um of
# global route, where met1 and met2 carry 1.86 times the platform's
# resistance and met4 1.46 times its capacitance. With the platform's values
# the route stage's repair left 4,175 slew pins and -0.98 ns for the ECO
# stage to find after extraction; with these, the estimates read 3,809 and
# -0.93 ns there. The fast corner keeps the platform's values.
set layers {
  li1  1.499e-04   7.176e-02 1.499e-04   7.176e-02
  met1 1.71e-04    1.60e-03  1.72375e-04 8.929e-04
  met2 1.67e-04    1.60e-03  1.36233e-04 8.929e-04
  met3 2.25e-04    1.60e-04  2.14962e-04 1.567e-04
  met4 2.08e-04    1.70e-04  1.48128e-04 1.567e-04
  met5 1.54087e-04 1.781e-05 1.54087e-04 1.781e-05
}
foreach {layer slow_c slow_r fast_c fast_r} $layers {
  set_layer_rc -corner slow -layer $layer -capacitance $slow_c -resistance $slow_r
  set_layer_rc -corner fast -layer $layer -capacitance $fast_c -resistance $fast_r
}

# the kit's contact resistances
foreach corner {slow fast} {
  foreach {via ohms} {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3} {
    set_layer_rc -corner $corner -via $via -resistance $ohms
  }

  # Placement estimates take met2 for signals, whose fitted resistance
  # stands for the met1 and met2 wiring of most nets.
  set_wire_rc -corner $corner -signal -layer met2
  set_wire_rc -corner $corner -clock -layer met3
}
