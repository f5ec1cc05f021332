# output buffers beside their pins
# The port buffers go in before global placement, which leaves each output
# buffer anywhere on the line from its register to its pin, and repair does
# not buffer a net that drives a port. Run 12 had output647 1.5 mm east of
# vout_data[60], driving 0.40 pF of wire for 1.74 ns of slew at the pin. Each
# output buffer is therefore moved to the core edge level with its pin, and
# repair then buffers the register's side of the net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [$driver getInst]
  if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "output buffers moved to their pins: $moved"
estimate_parasitics -placement
repair_design_helper

# Slew repair leaves long nets on chains of small buffers, which set the
# worst seq_clk paths at placement. A setup repair with ideal clocks
# rebuffers them before legalization, and the tree stage repairs again.
repair_timing -setup -repair_tns 100 -max_passes 50 -verbose
