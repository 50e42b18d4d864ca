R42: the closing ECO with resistance-aware incremental routes (diagnostic)
==========================================================================

Run: flow/eco.tcl of commit 8ff4779, on run r40's second-round
database (route.odb) and its extracted parasitics, in a diagnostic folder
of its own (BACKEND_DIR), on twelve threads (cores 2 to 13). This is not
a make run, and nothing after the ECO stage was run: no final stage, no
GDS, no views, no sign-off run and no own check. Its figures are the
stage's own, by the flow's extraction and constraints.

The change
----------

The incremental global routes of the ECO (the changed nets, and the nets
at new diodes in each antenna round) run with ``-resistance_aware``. Run
r40 showed the cause of the slew misses that the ECO left: the nets from
v2 north to h2 east are routed round the die on met1 and met2. A
resistance-aware route weighs a layer's resistance when it assigns
layers. The same routes no longer pass ``-congestion_report_file``, which
wrote its report under a garbled name in the working folder.

The stage was run twice: once with only the option added to run r40's
file, and once as committed, with the report option dropped as well.
Both wrote the same eco.odb (the same MD5), and this second run left no
stray file in the working folder.

Result
------

.. code-block:: text

   before eco: setup ss worst -0.358 ns tns -10.158 ns, hold ff worst 0.082 ns tns 0.000 ns
   electrical violations before eco: 130 slew, 0 capacitance
   antenna nets before eco: 17
   nets with a pin at 85% of the slew limit or more: 42
   eco repeaters: 55 on 35 nets; clock nets left to the tree: 7
   eco routing round 0: router violations left 0, antenna nets 20
   eco routing round 1: router violations left 0, antenna nets 4
   eco routing round 2: router violations left 0, antenna nets 0
   eco cells: added diode_2 71 buf_16 50 buf_8 5, changed or removed 0
   after eco: setup ss worst -0.393 ns tns -11.933 ns, hold ff worst 0.082 ns tns 0.000 ns
   electrical violations after eco: 26 slew, 0 capacitance
   antenna nets after eco: 0
   router violations left after eco: 0

================================== ============== ==============
figure (flow's count, ss)          run r40's ECO  run r42
================================== ============== ==============
slew pins over 0.75 ns             42             26
of them on clock_branch_h1_east_3  16             16
signal pins over                   26             10
worst signal pin (ns)              1.79           1.21
antenna nets after the ECO         0              0
hold at ff (ns)                    +0.082         +0.082
================================== ============== ==============

The ten signal pins left are eight u_remodulator pins
(u_remodulator/place12933/A at 1.20 ns among them) and two repeater
inputs, u_gain_lms/eco_repeater_2915931/A (1.18 ns) and
eco_repeater_3915941/A (1.03 ns). The setup figure is the flow's
scan_en max-delay path, as in run r40.

What is not known from this run
-------------------------------

Sign-off's count on this database was not made, and the A1 ECO was not
run on it. The README's figures remain run r40's (A0) and run r41's
(A1). The next full run of the flow (``make signoff``) includes this
stage.
