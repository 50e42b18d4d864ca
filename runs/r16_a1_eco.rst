R16: the A1 ECO on run r13's A0
===============================

Run: ``make a1-eco a1-gds`` with BACKEND_CPUS=11,12 and BACKEND_CORES=2
on run r13's A0 build folder (commit 27cb3ae's flow, stamps matching),
then the sign-off command on level silba_cci_a1 in two parts (the logic,
layout and timing checks, then DRC and LVS), the own checks on the A1
netlist, and once the whole command as ``make signoff-a1`` runs it. The A1
netlist came from ``make a1-synth`` (6,664 flops, one more than A0's).

The ECO
-------

flow/eco_a1.tcl reads A0's final database, takes the fill out, and finds
every site by query: the registers behind the out_data ports, the
transport, strobe and read_ovr registers by name, and line_first by its
function (the net _1261_ ahead of line_write, of two candidates). It used
29 spare cells and no other cell:

========================= ===================================================== =====
part                      spare cells                                           count
========================= ===================================================== =====
output select             mux2 of clusters 95, 96, 97, 164, 165 and 57          12
transport_flag            inverters of clusters 110, 114, 122, 126 and 134,     8
                          and three select drivers (clusters 96, 165, 97)
read_ovr                  inverters of clusters 113 and 167                     2
line overrange flag       spare_166_flop_1 (ungated adc_clk leaf, chain kept)   1
flag and write gate       nand2, mux2, nor2, nor2, nand2, inv (166, 167)        6
========================= ===================================================== =====

The 72 nets whose pins changed lost their wires. The incremental global
route and one detailed route left no router violation, and the router
moved 34 other nets to fit them (106 nets rerouted in all, among them one
clock leaf net, clknet_leaf_85_adc_clk_root_regs). Three changed nets then
broke an antenna rule under a hop to a higher layer. Two antenna rounds
moved their guides below the layer of the break and routed them again.
Two were mended. u_sample_path/net15456, the raw sample of out_data[8] on
its way to spare_57_mux2_1 in h2, kept a 5 um met4 hop and stays at a met3
side-area ratio of 1112 against 400. A0 holds no free diode, so none could
be used. The fill came back cell for cell, and the stage took 57 minutes
on two threads (three detailed routes).

Two trials before this run gave the repeaters their reach: with six
selects on one inverter the select reached 0.80 ns of slew at ss, and
read_ovr, taken 270 um to the strobe on its register's own output, 1.19 ns.
With at most 150 um between repeaters and four selects a driver, the
slew and capacitance misses are A0's own pins.

Results
-------

.. code-block:: text

   eco figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 106
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed  (6664 registers, 23 outputs, 472 macro inputs)
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed  (236 rules)
   PASS  lvs          10 of 10 items passed  (219287 instances, 78823 nets, 82 ports)
   SCAN PASS: 4457 bits compared over 716 cycles
   RESET PASS: out_lock, msg_in_ready and msg_out_valid known through reset and 400 cycles after

========================= ===================== =====================
figure                    A0 (run r13)          A1 (this run)
========================= ===================== =====================
setup at ss, func         -0.652 ns, 12 ends    -0.651 ns, 12 ends
setup at tt and ff, func  +2.796 and +3.280 ns  +2.795 and +3.280 ns
setup in shift at ss      +7.087 ns             +7.087 ns
hold, worst corner        +0.080 ns at ff       +0.080 ns at ff
slew and capacitance, ss  149 and 7             149 and 7 (same pins)
clock pin slew at tt      383.41 ps, 33 pins    383.41 ps, 33 pins
antenna nets              45                    46
router violations         0                     0
DRC markers               0                     0
========================= ===================== =====================

Equivalence matched the spare flop to line_overrange of the A1 netlist
with no renaming, so the ECO keeps every instance name. A renamed cell
would count as removed and added in [frozen] (a trial renaming two spare
cells failed placement and clock_tree with cells_added 2).

Open and not run
----------------

- antenna: u_sample_path/net15456, above.
- make compare-base-layers: li1.drawing differs in 45 slivers of 5 nm
  (0.032 um2 in all). Each is an mcon landing that overhangs its li1 pin by
  5 nm, at a pin of a rerouted net that the router reached at another point
  than A0's router did, most of them inputs of the used spare cells, which
  A0 tied to one net. Every other base layer is identical.
- The A0 misses carry over unchanged: setup on u_line_sequencer, slew and
  capacitance, clock pin slew and the die area.

The whole command on level silba_cci_a1 ended SIGNOFF FAIL. Besides the
open items above, bench and gatesim fail only the run test=overrange
(block 417, crc b9a2cce1 against A0's 418d397f), since the A1 design file
in this branch still holds A0's bench, whose overrange case expects A0's
out_data. coverage and mutants stop on that run, and record has no row for
silba_cci_a1 in runs/signoff.csv yet. The other seven runs pass on the RTL,
the A1 netlist and the ECO's netlist from all four starts. power gives
138.1 mW on the workload at tt, and ir 0.350% on VDD and 0.328% on VSS.
``make a1-views`` then wrote the twelve A1 hand-off views, the netlist
with supply pins among them, to build/flow_a1/handoff in 4 minutes.
