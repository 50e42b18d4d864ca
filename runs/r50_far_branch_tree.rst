R50: far clock branches driven from half way, and first-route detours held from repair (diagnostic)
====================================================================================================

Run: ``make groute`` on a fresh clone of commit fe74e47 (the RTL before
the defect repairs), with its own empty build folder, synthesis and
placement on their own thread counts and the backend stages on twelve
threads (cores 5 to 14). Before make reached the tree stage, the clone's
flow/cts.tcl, flow/groute.tcl and flow/guides.tcl were replaced by the
first form of the changes that commit ff114f2 keeps, so the tree and the
global route below are not those of any commit. The tree stage was then
run four more times by hand, on four threads (cores 0 to 3), on the
same scan-stitched database, once with the committed tree stage of
fe74e47 and three times with later forms of the change. No detailed
route and no sign-off run followed.

The placement repeats
---------------------

The fenced placement legalizes at 2,277,430.6 um of half-perimeter
wirelength and ends at 2,245,956.2 um after detailed placement, and the
second placement legalizes at 2,279,369.9 um. The stock tree stage gives
adc_clk sinks at 2.517 to 2.762 ns at ss. These are run r43's figures as
run r47's record quotes them. That record's "2,277,431 um against
2,245,956" compares the legalized and the final figure of one placement,
so it does not show that the placements differ; only its tree figure
(2.459 to 2.705 ns) and its later figures do, and run r47's flow also
differed from run r43's from the global route on.

Far branches
------------

Run r48's only slew misses were the 16 leaf buffers of
clock_branch_h2_east_3_net, a clkbuf_16 at the hub driving them 1,447
um away, and a repeater on that net cost 0.34 ns of latency (run r49).
The change puts the driver of a far branch half way along the channel
to its group, so the long wire is split between the hub inverter and
the branch driver and no stage is added. Figures of the tree stage's
own report, at ss with placement parasitics (the balancing target is
the latest head at full drive, the slew the worst at any load of a
branch driver):

=============================== ========= ================ ============
tree stage                      target    adc_clk sinks    worst slew
=============================== ========= ================ ============
stock (fe74e47)                 2.637 ns  2.517 to 2.762   --
900 um from the hub, 23 far     2.946 ns  2.828 to 3.075   --
drivers on the shared hub
inverters
900 um, eight clkinv_16 of      2.794 ns  2.667 to 2.913   trunk 0.735
their own, one a channel
segment
1,250 um (group centre), five   2.659 ns  2.530 to 2.774   0.649
far, clkinv_8 of their own
1,250 um (half-perimeter from   2.591 ns  2.448 to 2.718   0.578
the hub over the registers),
ten far, clkinv_8 (kept)
=============================== ========= ================ ============

On the shared hub inverters each inverter took several far wires in
different directions, and every head's input arrived about 0.4 ns
later. Eight clkinv_16 of their own loaded the trunk (eight inverters
and the gate feed) to 0.735 ns of slew at the hub, 0.16 ns later for
every head. The kept form moves only the drivers whose net would span
more than 1,250 um, puts the far drivers of a channel segment on a
clkinv_8 at the hub, and leaves the trunk at 0.591 ns. Its tree is 46
ps earlier at the target than the stock stage's, with 25 ps more spread
(0.270 against 0.245 ns). The slews above are placement estimates;
whether the routed leaves stay under 0.75 ns is for a routed run to
show. The first global route below ran on the 900 um tree with the
shared hub inverters.

Detours held from repair
------------------------

Run r48's setup miss ran through eleven wire buffers that the
global-route stage's electrical repair had placed along a detour, on
the first full route's parasitics, before the stage straightened that
net. The change makes the nets that the first route sends round the die
dont_touch while the stage repairs, and releases them before the final
route:

.. code-block:: text

   global route: setup ss worst -7.148 ns tns -71.778 ns, hold ff worst 0.061 ns
   detours of the first global route held from repair: 59
   global route after electrical repair: setup ss worst -7.098 ns tns -65.637 ns
   [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
   final global route overflow: 0
   global route after repair: setup ss worst -3.600 ns tns -4.056 ns, hold ff worst 0.049 ns
   global route detours straightened: 53 nets, 88453 um of guides before

The figures after repair still carry the final route's detours, which
the stage straightens after reporting, so they do not show the routed
timing. The stage took 1,527 s. Timing repair gave up after resizing
nine cells instead of buffering along the detours. No detailed route of
this run was made; run r51 is the first routed run with the change.
