R49: a repeater on the slow clock branch in the closing ECO (diagnostic, not kept)
===================================================================================

Run: flow/eco.tcl of commit 336ec7d with a change that the repository
does not keep, alone in a scratch folder on three threads (cores 12, 13
and 14), on run r48's second-round routed database and extracted
parasitics (route.odb and the route_final spef files). Not a make run;
no sign-off run and no own check followed it. It was stopped by hand in
its first antenna round, once the figures below were read.

The change tried
----------------

Run r48's only slew misses are the 16 leaf-buffer inputs of
clock_branch_h2_east_3_net (0.768 ns at ss). The change let the closing
ECO put one clkbuf_16 half way between a clock branch net's driver and
its loads' centre, in the channels, on a branch net (all loads clock
buffers) whose slew is over the limit itself; the new net from the
driver is a clock net, and the clock guides of the nets routed again are
raised to met3 and met4 as at the global route. On run r48's database
it put clock_repeater_2216031 at (1,616.2, 972.0) um.

Figures
-------

Read on the database of the ECO's first routing round (0 router
violations, 21 antenna nets), extracted with the flow's rules, at ss;
run r48's pin figures are read on its final database with its hand-off
SPEF at ss, and its hold figure is the closing ECO's own:

=========================================== ============= =============
pin                                         run r48       this run
=========================================== ============= =============
clock_branch_h2_east_3/X, slew              0.731 ns      0.264 ns
clock_repeater_2216031/X, slew              --            0.533 ns
leaf-buffer inputs, worst slew              0.768 ns      0.559 ns
leaf-buffer inputs, arrival                 2.334 ns      2.677 ns
pins over the slew limit (flow's count)     16            0
hold at ff (flow)                           +0.080 ns     +0.026 ns
=========================================== ============= =============

The repeater takes 0.64 ns from its input to its output at ss, and the
branch's leaf buffers arrive 0.34 ns later. Run r48's latest adc_clk
sink was at 2.907 ns with a skew of 0.266 ns, and this branch is the
latest, so its sinks would move to about 3.25 ns: past the plan's 3 ns
of insertion and 0.3 ns of skew. The change trades the slew miss for two
clock-report misses and costs 54 ps of hold, so it was not kept. A
repeater would need the delay in front of the branch driver (its chain
cell clock_delay_607, a clkbuf_2) taken away, or the branch driver
placed nearer its loads by the tree stage.
