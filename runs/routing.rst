First global routes
===================

Run 7 (commit 259f61c) was the first to reach global routing, with the
clock tree built and repaired (setup -0.28 ns, hold met with its 0.1 ns
margin, flow constraints, wires estimated from placement).

With met1 derated by 0.45, met2 by 0.35 and met3 and met4 by 0.1, the
derated resources were

::

   met1       Horizontal    1190020        608873          48.84%
   met2       Vertical      1095492        674565          38.42%
   met3       Horizontal     808960        717448          11.31%
   met4       Vertical       542482        458196          15.54%

and the router was still removing overflow after 30 extra iterations and a
second round with the clock nets' non-default rules dropped (about 25
minutes), so the stage was stopped. Commit a7ad7fe sets every layer to the
platform's 0.2 and lets the router finish with what overflow remains. That
stage started at 06:31 and was in its third round of 30 extra iterations at
landing (86 in all), so no overflow count, congestion map or detailed route
exists yet.

Not yet diagnosed. The placement picture (runs/layout.png) shows the
condition tree packed as one block of about 15,000 cells in the south, next
to the sequencer control, and the stream buffers and capture registers in a
single strip along the southern read channel. Both are candidates. A trial
global route with the congestion report, at three iterations, did not end
within ten minutes and was stopped. The next run needs the congestion map
first, then routability-driven placement or a lower density for the
condition tree.
