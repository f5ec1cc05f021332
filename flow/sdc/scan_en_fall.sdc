# scan_en fall before the first capture pulse
# Each OCC passes its first pulse at the fourth edge of its functional clock,
# counted from the edge at which its synchronizer first samples scan_en low,
# so about three periods later (30 ns at adc_clk). The fall must reach every
# scan enable pin of the scan flops and sdlclkp gates before that edge, less
# setup. The bound counts the 10 ns outside and the reference register's
# clock arrival (3 to 5 ns), which leaves about 10 ns inside the block.
set_max_delay -ignore_clock_latency 25.0 -from [get_ports scan_en]
