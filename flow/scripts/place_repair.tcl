# Slew repair leaves long nets on chains of small buffers, which set the
# worst seq_clk paths at placement. A setup repair with ideal clocks
# rebuffers them before legalization, and the tree stage repairs again.
repair_timing -setup -repair_tns 100 -max_passes 50 -verbose
