R15: unit fences
================

Run: the flow of commit dbdc719 (its settings and place stage; the rest is
run r14's), place on 4 threads (844 s), the tree and global-route stages
on 4 threads (global route 666 s), then the detailed route on 10 threads.

Run r14 placed the outline without fences. The placer spread u_gain_lms
over six zones on both sides of v2's mouths and u_interpolator over h1C,
v2S and the hub, and its global route failed every gate. The fences hold
each unit to one zone while it is placed globally; the regions go again
before the first repair. Four fence layouts were tried before this one.

Attempts
--------

1. One fence a unit group, several zones each, the cross round the hub
   for six units and L shapes of a channel segment with the vertical
   segment beside it for the downconverter, the interpolator and the
   remodulator. The placer stopped at once:

   .. code-block:: text

      [INFO GPL-0017] Fixed instances area:        63185.600 um^2
      [ERROR GPL-0301] Utilization 152.427 % exceeds 100%.

   It counts every placement blockage into the fixed area of each fence,
   and the mouths' soft blockages add up to 63,186 um2, more than h2W.

2. The same fences with the mouths' blockages lifted while the fences
   hold. The placer ran, but it takes a fence as the bounding box of its
   zones and counts no fixed cell or macro inside it (fixed area 0.000 in
   every fence), so it spread cells over the macros and the mouths.
   Legalization then moved cells by 8.4 um on average and up to 278 um,
   half-perimeter wirelength rose 19%, and setup at placement was -11.0
   ns (run r14: +0.82 ns).

3. Fixed cells in the mouths while the fences hold: fill_8 cells changed
   nothing (the placer passes over filler cells), and decap_12 cells
   neither, since the fences' bounding boxes still held the macros (setup
   -11.87 ns, largest move 279 um).

4. Rectangular fences only, of one zone or of the hub column (h1C, hub,
   h2C), with the downconverter outside every fence. The unfenced cells
   are placed in what the fences leave: the downconverter spread into v2S
   and v2N (16 and 4 k um2), the placer reported a divergence in one
   region, and legalization could not place 6 downconverter cells
   (DPL-0036).

5. As 4, with v2S and v2N filled by fixed decap cells while the fences
   hold. This is the flow of the run.

Placement
---------

.. code-block:: text

   total displacement     239541.2 u
   average displacement        2.7 u
   max displacement          371.8 u
   worst slack max 1.60

Every fenced unit holds 99.4 to 100% of its own cells in its zone at
placement (check_floorplan; repair buffers on its nets left out), and the
mouths hold 1.7 k um2 of cells (run r14: 1.6 k). Zone densities, placed
cell area over zone area: hub column 52%, h2W 55%, h1W 53%, h1E 53%, v1S
52%, v1M 44%, v2M 42%, h2E 41%, v1N 38%, v2S and v2N under 1%. The spare
grid then adds 139 clusters (3.13% of cell area), and the tree stage ends
with setup +0.005 ns and hold +0.082 ns after repair.

Global route
------------

.. code-block:: text

   global route: setup ss worst -0.177 ns tns -1.093 ns, hold ff worst 0.080 ns tns 0.000 ns
   global route after repair: setup ss worst -0.020 ns tns -0.108 ns, hold ff worst 0.087 ns tns 0.000 ns
   final global route overflow: 7

============================== =============== ================
gate                           run r14         run r15
============================== =============== ================
overflow                       17              7
setup at ss after repair       -0.690 ns       -0.020 ns
hold at ff after repair        -0.267 ns       +0.087 ns
nets over 3 x HPWL + 200 um    33              0
largest region density         hub 60.2%       hub 58.1%
nets through the mouths        577 to 668      359 to 434
standard-cell area             596,830 um2     571,280 um2
============================== =============== ================

The seven overflows are single tracks in seven gcells, six in v2M beside
the hub (u_registers' configuration nets run north and south there) and
one in v1M. The channel traffic table is in the specification (section
Floorplan), and doc/images/congestion_r15.png shows the guides' demand.
That picture counts every guide that runs along a gcell as one track, so
it overstates the demand beside the router's own count.

The overflow gate missed by these seven gcells. The detailed route was
started anyway, with every other gate met, to learn whether the router
clears them as it cleared run r12's two.

Detailed route
--------------

The first detailed route (stage route_unrepaired, 10 threads) converged
more slowly than run r12's, whose placement spread the units:

.. code-block:: text

   iteration        0        1        2        3
   run r15    117,390   98,893   93,526   59,589
   run r12     81,850   56,063   54,295   11,662

It was stopped after its fourth iteration, 65 minutes in, to free the
cores, so nothing after the global route was measured. The fenced units
sit denser within their zones (the hub column at 52%, h2W at 55%), and the
router finds more local work there than in run r12's even spread. Whether
it converges, and at what cost, is the next run's question.

No RTL change for the setup misses of run r12
---------------------------------------------

Run r12's 12 setup misses were read again in OpenSTA on its sign-off
database and parasitics (the sign-off's setup, -0.652 ns, reproduced to
the picosecond). With the same cells and clock arrivals but no wire
parasitics, every one of them passes by +3.4 to +5.1 ns.

============================== ======== ============ ========= ==========
endpoint group                 slack    logic cells  buffers   no wires
============================== ======== ============ ========= ==========
u_line_sequencer loop_measured -0.652   5.54 ns (23) 5.08 ns   +3.70 ns
to start_early_limit[31]                             (14)
u_gain_lms mu_step[3] to       -0.218   5.42 ns (20) 2.85 ns   +5.07 ns
u_lms.result[23]                                     (7)
============================== ======== ============ ========= ==========

The worst path's logic (two carry chains in series and about four gate
levels: a 22-bit add, then a 32-bit three-operand add) takes 4.1 to 5.1
ns of the 11.45 ns left after setup and uncertainty. The miss came from
two chains of repair buffers that the global route's repair had placed in
v1, 700 to 800 um from the unit (2,278 um of wire for 397 um between the
pins, and 1,897 um for 273 um), and from a global-route detour on
u_gain_lms/_14549_ (2,657 um for 219 um). Logic depth leaves more than
half the period, so the RTL stays frozen; the fences, which keep each
unit in one zone and leave no detour at the global route, address the
cause.
