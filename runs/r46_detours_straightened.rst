R46: the closing ECO with its detours straightened (diagnostic)
================================================================

Run: flow/eco.tcl of commit b2f06f1 alone, in a scratch folder, on three
threads (cores 0, 1 and 14). Its inputs were run r45's second-round
routed database and extracted parasitics (route.odb and the
route_final spef files), which are the databases that run r45's own ECO
read. This is not a make run; no sign-off run, no own check and no A1
followed it. Its figures are the flow's own, by its extraction and
constraints.

The cause
---------

Run r45's sign-off left 21 slew pins at ss, 18 of them in u_remodulator.
Each of them ends a net that the ECO made when it split a long net with
repeaters, and each such net was routed round the die. Read on run
r45's final database:

=========================================== ====== ======= ==========================
net (driver in v2, sinks in h2 east)        pins   route   worst pin at ss (sign-off)
                                            apart
=========================================== ====== ======= ==========================
u_remodulator/eco_repeater_11_in15906       348    2,011   eco_repeater_1115907/A
                                                           1.357 ns
u_gain_lms/eco_repeater_28_in15923          318    2,156   eco_repeater_2815924/A
                                                           1.127 ns
u_remodulator/eco_repeater_5_in15900        347    1,913   eco_repeater_515901/A
                                                           1.110 ns
u_remodulator/net15621 (4 sinks)            366    2,047   _09002_/B 0.867 ns
u_remodulator/net15619 (4 sinks)            378    2,156   _08913_/B 0.809 ns
=========================================== ====== ======= ==========================

(lengths in um). Every one of them leaves its driver in v2 (x about
1,600 um, y 1,200 to 1,330 um), runs north up v2 to the north routing
strip, east along it to the east strip, south down the east strip to h2
and back west along h2's top rows to its sinks (x 1,730 to 1,890 um, y
1,095 to 1,120 um): about 2 mm of route for 350 um between the pins. The
global-route guides that the ECO's incremental route wrote take the
same path, so the detour is the global router's: its tracks in v2 and
h2 near mouth4 are full by its count (the layer adjustments take 25 to
35% of met1 and met2), and the strips, which carry only the macros' tie
and clock nets, are empty.

The change
----------

After each of the ECO's incremental global routes, every changed net
whose guides are longer than twice its pins' half-perimeter plus 100 um
loses its guides and gets new ones (flow/detours.tcl): from its driver to
each sink, the shortest L or Z whose legs stay in the channels between
the macros (off the macros and the strips), a corridor three gcells wide
on met2, met3 and met4 along each leg, and every layer from li1 to met4
at its pins and corners. The detailed router finds its own tracks
there. A net with no such path keeps its guides. The A1 ECO calls the
same procedure after its incremental route.

Figures
-------

The ECO made the same choices as run r45's (57 repeaters on 35 nets,
then diodes), then straightened 12 nets, with 23,695 um of guides
between them (u_remodulator 8, u_gain_lms 1, u_downconverter 1, top 2).

========================================= ================== ==================
figure (flow's count)                     run r45's ECO      this run
========================================= ================== ==================
slew pins before the ECO                  108                108
antenna nets before the ECO               19                 19
antenna nets after the first ECO route    25                 26
diode rounds                              3                  2
slew pins after the ECO                   21                 2
worst slew pin after the ECO              1.36 ns            0.76 ns
                                          (u_remodulator/    (u_downconverter/
                                          eco_repeater\_     _06840_/A)
                                          1115907/A)
antenna nets after the ECO                0                  0
router violations left                    0                  0
setup at ss, hold at ff after the ECO     +0.018, +0.082     +0.012, +0.082
cells added                               57 repeaters,      57 repeaters,
                                          74 diodes          74 diodes
========================================= ================== ==================

The ECO took 2,811 s on three threads (run r45's: 1,091 s on twelve).
Its first detailed route ended with 0 router violations, as run r45's
did.

Sign-off extracts on its own. On runs r43 and r45 its count of slew pins
at ss equalled the flow's after the ECO (26 and 21), but only a sign-off
run of the flow can say whether the electrical check passes; run r47 is
that run.
