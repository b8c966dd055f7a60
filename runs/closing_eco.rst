Closing ECO on the repair run's top (I3, G39, S13)
==================================================

The repair run's top (S12, `repair_run.rst`) failed sign-off on five items: the `fabric_clk` port net open
(routing, lvs, parasitics), hold -0.1 ps at FF, clock slew 65.1 ps at TT against 60 ps, and the static drop
at SS, 2.65% on either rail against the top's 2.25% share. The electrical row (partition pin slews) stays as
it was. This record covers the analysis that chose the grid change (I3), the two closing ECO rounds on S12's
routed database (G39) and their sign-off (S13).

Causes read from S12
--------------------

* `fabric_clk`: `flow/daf_top/pins.tcl` places the pin at half the notch's height times 0.6, y = 129.600 um,
  with a 24 nm box. The M4 tracks lie at 0.012 + 0.048 k um, so the pin's centre stood 12 nm off the nearest
  track (129.612 um); the router found no access to it (DRT-0422 in the route and both ECO logs) and the
  wire started at `delaybuf_2_fabric_clk`, 13 um from the pin. Every other port's centre is on a track.
* Clock slew: the ten pins over 60 ps are seven `lane_record` registers of lane 0 on one leaf, whose
  BUFx12f stood at (25.5, 128.2) um and its registers at (43 to 50, 84 to 85) um, 45 um of wire away, and
  three `lane_record` registers of lane 2 on another. The flow's extraction of the final database read the
  same 65.14 ps at TT as sign-off.
* Hold: `det_data[35]` into `beat_records[35]` at FF, +0.9 ps by the flow's last timing and -0.1 ps at
  sign-off, against the ECO rounds' 2 ps hold margin.
* Drop: see I3.

Static drop at SS (I3)
----------------------

As in I1 (`top_second_pass.rst`), copies of S12's routed top had their grid taken off and built again by
pdngen, and sign-off's own IR script of S12 (its `ir/VDD.tcl` and `ir/VSS.tcl`, with S12's cell powers at
SS, layer resistances and feed points) was run on each copy with only the database path changed. The grid
built again as it was read what S12's sign-off read, so the method reproduces it. Worst static drop at SS
(0.63 V), share 2.25%:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst node
   * - as built (M7 0.288 um straps at 5.4 um)
     - 2.65%
     - 2.65%
     - `u_lane0` (VDD), `u_lane3` (VSS)
   * - M7 straps at 2.7 um
     - 2.02%
     - 2.29%
     - `u_lane3` (VDD); VSS at a clock buffer of the top at (121.4, 79.9) um
   * - the same and the M1/M2 rails drawn with `-extend_to_boundary`
     - 2.02%
     - 2.29%
     - unchanged: the rails do not extend past the rows
   * - M7 straps at 2.7 um and M5 straps at rail ends more than 4 um from one
     - not run
     - 1.85%
     - `u_lane3`

With the M7 straps at 2.7 um the partitions' drop falls by a quarter: it is the spreading along their own M6
straps between two M7 crossings that sets it (I1). The VSS node that then leads lies on the rows east of the
second staging SRAM: they start at x = 120.8 um, 0.37 um east of the VSS M5 strap at 120.31 um, which
therefore crosses none of their rails, and reach the next one at 131.17 um. Seven BUFx12f of the core clock's
latency chain and the lane 2 dispatch tree stand on that stretch of two rails (y = 79.92 and 80.46 um), and
their current flows 10 um along 18 nm rails: 14.4 mV there against 5.6 mV on the rails below. An M5 strap
within 0.5 um of each such rail end, with its stack of vias to every rail it crosses and to every M6 strap of
its net, took VSS to 1.85%. The rule finds 14 such places (rows beside the staging SRAMs, beside lanes 2 and
3, and at the die's east edge); 188 signal nets had M7 wires or vias on the new M7 straps and 1,500 had
shapes on or beside the new M5 straps and vias.

The VDD drop with the M5 straps at rail ends was not run in I3; S13 gives it.

The closing rounds (G39)
------------------------

`flow/common/eco_close.tcl` (first round) and a second round of `flow/common/eco.tcl`, from S12's last
repaired database (`9_vt`, with its own extraction), make target `9_close2`, before the final stage:

1. Clock sinks over 55 ps at TT, read from the extraction before anything changes. Each such leaf buffer
   gets a copy, driven from the buffer's own input and placed among the sinks over the limit; those sinks,
   and any other sink of the leaf nearer the copy than the buffer, move to it, so their depth in the tree is
   kept.
2. The grid is built again with M7 straps at 2.7 um (`CLOSE_M7_PITCH`, the grid's definitions in
   `flow/daf_top/grid.tcl`, which the supply stage uses too); the stage checks that every layer but M7 and
   the vias on it has the same number of shapes as before.
3. M5 straps at rail ends more than 4 um from one (`CLOSE_STUB_REACH`, `flow/common/stub_straps.tcl`).
4. Port pins whose centre lies off their layer's tracks move onto the nearest track (`fabric_clk`, 12 nm).
5. The signal nets on or within 60 nm of the new shapes, the port net and the clock nets that changed are
   taken up and routed again, globally and in detail; only the copies are placed.

The second round repairs slew, setup (10 ps margin) and hold with a 4 ps margin on the first round's
extraction, as the repair rounds do with 2 ps.

The placement and routing stages keep M7 at 5.4 um, so a build from an empty folder makes S12's database and
then these rounds. The pin and the grid belong in the floorplan and supply stages of a new layout run.

G39 ran on the build folder of S12 at 12 threads, with the flow of commit dc03914. The ECO script's shared
route procedure and the grid's definitions moved into files of their own in the same commits, with the
earlier stages' results unchanged: the supply stage run again from S12's scan database wrote a database byte
for byte equal to S12's, and the lane's and association's ECO rounds run the same commands, so their stages
were marked up to date rather than built again.

First round (`9_close`, 55.7 min, peak memory 36.5 GB):

* clock sinks over 55 ps at TT: 11, on two leaves (seven lane 0 and three lane 2 `lane_record` registers at
  60.3 to 65.1 ps, and `lane_id[11]` at 56.6 ps); one BUFx12f copy each, at (48.2, 84.8) and (132.0, 75.9)
  um, took 7 and 4 sinks;
* the grid: M7 shapes 58 to 115 (VDD) and 59 to 114 (VSS), the vias on M7 doubled, every other layer's
  count unchanged; 188 signal nets on or beside the new M7 straps;
* 14 straps at rail ends (each 46 to 191 rails long, on 0 to 8 M6 straps); 1,500 signal nets on or beside
  them;
* `fabric_clk`'s pin moved 12 nm onto its M4 track;
* 1,674 nets taken up; the detailed route ended with 0 violations after 6 iterations.

An earlier start of this round read every clock slew at a few ps: pdngen's edits had dropped the
parasitics read from the extraction, so no sink was found over the limit. The round was stopped and the
slews are now read before the grid is touched, and the stage fails if the worst clock slew reads under
20 ps.

Second round (`9_close2`, 51.1 min): on the first round's extraction the flow's timing found one slew
violation (one buffer), one setup endpoint within the 10 ps margin (one cell's Vt swapped) and 208 hold
endpoints within the 4 ps margin, the worst `status_cycles[7]/D` at -19.9 ps with the flow's partition hold
allowances; 290 hold buffers, 294 cells added or resized, 587 nets routed again, 0 violations.

The final database: 29,515 cells (S12: 29,220), standard-cell area 4,432.9 um^2, SLVT 9.2%; the flow's
timing reads setup +14.4 ps and hold +3.6 ps.

Sign-off (S13, S14)
-------------------

S13 is the top's sign-off of G39's final database (15 threads, 48 min). Every check passes but two kinds of
item: the rows of `signoff/pending` for ir, routing, lvs, parasitics, slack and clocks, under which nothing
failed any more (sign-off fails a row that no longer covers a failure), and the electrical row, which stays
open. Its figures:

.. list-table::
   :header-rows: 1

   * - check
     - S12
     - S13
   * - setup at SS
     - +1.7 ps
     - +14.4 ps, `beat_records[21]` to `error_count[2]`
   * - hold at FF
     - -0.1 ps, `det_data[35]` to `beat_records[35]`
     - +3.6 ps, `det_data[102]` to `u_input.spare_data[102]`
   * - clock slew at TT (at most 60 ps)
     - 65.1 ps, 10 pins over
     - 46.7 ps, none over
   * - port skew, core clock at SS (at most 53.6 ps)
     - 32.4 ps
     - 30.4 ps
   * - static drop at SS (at most 2.25%)
     - 2.65% VDD, 2.65% VSS
     - 2.02% VDD (12.7 mV at `u_lane3`), 1.85% VSS (11.7 mV at `u_lane2`)
   * - routing, lvs, parasitics
     - `fabric_clk` open
     - 0 of 31,188 signal nets open, 0 shorts, 0 router violations
   * - drc (the kit's deck, 258 rules)
     - pass
     - pass
   * - partition pins over the slew limit at SS (open)
     - 492, worst 0.9692 ns
     - 502, worst 0.9757 ns (`u_assoc/cand3_data[248]`)
   * - power at SS, the workload
     - 210.7 mW
     - 210.7 mW (205.2 mW of it the SRAMs' typical views, so an estimate)
   * - wire length
     - 512,969 um
     - 514,725 um

The six stale rows were taken out of `signoff/pending` (67d5e2d) and the same database was signed off again
(S14, 10 threads, into a folder of its own so that the project's checks could go on reading S13's, 62 min with
an own CI run beside it): SIGNOFF OPEN, 29 checks passed, electrical open (the same 502 pins), every figure as
in S13.

The project's checks on S13's outputs, each with its failing bad-input target run beside it (the tail of the
signoff target, run by a script in the build folder after the sign-off, since the partitions' sign-off runs
R21 and R22 of S12 stand):

* `make LEVEL=daf_top scan-shift-final`: SCAN SHIFT PASS, 13 of 13 chains through the three final netlists;
* `make LEVEL=daf_top check-final`: every item passes, 5 channels, the widest 12.00 um, SLVT 9.2% of 29,515
  cells, the grid on M1, M2, M3, M5 to M9;
* `make xcheck-final`: XCHECK NETLIST PASS;
* `make ir-sum`: IR SUM PASS, the largest sum 2.5770% on VDD at `u_lane3` (the top's 2.0214% and the lane's
  0.5556%);
* `make check-notch`: NOTCH PASS;
* `make scan-enable`: lane 811.2 ps, association 1,681.6 ps, the engine 2,205.6 ps ahead of the tester's
  edge, at `u_assoc/u_scan.g_slot[3].g_lane[2].lane_record[122]/SE`;
* `make flat-timing` (F11, report-only off): FLAT TIMING PASS; func setup at SS lanes +40.2 ps, association
  +23.3 ps, top +14.4 ps; hold at FF lanes +9.4 ps, association +6.3 ps, top +3.6 ps (shift +3.3 ps);
* `make LEVEL=daf_top handoff`: the hand-off set written, with both modes' constraints (781 and 780 delays
  with a reference pin).

`make integration-tables` then wrote the integration notes' tables from S13, R21 and R22.
