# slow corner
# The platform's values are nominal. These are fitted to the kit's maximum
# extraction rules on run 11's routed database, per um of global route, where
# met1 and met2 carry 1.86 times the platform's resistance and met4 1.46
# times its capacitance. With the platform's values the route stage's repair
# left 4,175 slew pins and -0.98 ns for the ECO stage to find after
# extraction; with these, the estimates read 3,809 and -0.93 ns there.
set_layer_rc -corner slow -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -corner slow -layer met1 -capacitance 1.71e-04 -resistance 1.60e-03
set_layer_rc -corner slow -layer met2 -capacitance 1.67e-04 -resistance 1.60e-03
set_layer_rc -corner slow -layer met3 -capacitance 2.25e-04 -resistance 1.60e-04
set_layer_rc -corner slow -layer met4 -capacitance 2.08e-04 -resistance 1.70e-04
set_layer_rc -corner slow -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05

# the kit's contact resistances
foreach corner {slow fast} {
  set_layer_rc -corner $corner -via mcon -resistance 9.3e-3
  set_layer_rc -corner $corner -via via -resistance 4.5e-3
  set_layer_rc -corner $corner -via via2 -resistance 3.41e-3
  set_layer_rc -corner $corner -via via3 -resistance 3.41e-3
  set_layer_rc -corner $corner -via via4 -resistance 0.38e-3
}

# fast corner, the platform's nominal values
set_layer_rc -corner fast -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -corner fast -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
set_layer_rc -corner fast -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
set_layer_rc -corner fast -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
set_layer_rc -corner fast -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
set_layer_rc -corner fast -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05

# Placement estimates take met2 for signals, whose fitted resistance stands
# for the met1 and met2 wiring of most nets.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -signal -layer met2
  set_wire_rc -corner $corner -clock -layer met3
}
