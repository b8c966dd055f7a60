Repair run (S12)
================

The run
-------

One `make signoff` of commit 4ef2d0e from an empty build folder, on a new build machine (15 cores, 47 GB),
started at 15:56 UTC on 2026-12-26:

.. code-block:: sh

   make signoff LANE_THREADS=6 ASSOC_THREADS=4 TOP_THREADS=12 SIGNOFF_THREADS=15 FLAT_TIMING_THREADS=8

The lane and the association had been built to their views in the same build folder from 14:05 (commit
d34ec6c, whose files for those levels equal 4ef2d0e's), so `make signoff` found them up to date, signed them
off and built the top. The lane's sign-off also ran once before, with the same figures.

Against the release run (S11), the run takes three changes:

* The input error interrupt (`IRQ_STATUS` bit 2) is judged in the core against its previous snapshot, a
  register that the core reset clears (`rtl/daf_control_core.sv`, `rtl/daf_control_fabric.sv`). This changes
  the top's netlist only. The bench run `error_irq` fails its three cases on the control files before the
  change and passes on them after.
* The limits judge the static drop at SS (`[power] corner`), so power and drop are taken at 0.63 V, 100 C,
  and the summed drop (`make ir-sum`) takes its supply from that corner's Liberty voltage.
* `make signoff` runs flat timing without the report-only setting and last, so a flat violation fails it.

Runs: lane R21, association R22, top flow G38, top sign-off S12, flat timing F10.

Results
-------

.. code-block:: text

   SIGNOFF PASS daf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS daf_assoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partitions' figures equal those of R18 and R19 but for power and drop, which are now at SS: the lane
35.2 mW and 0.56% (3.50 mV) on VDD, the association 43.1 mW and 0.52% (3.29 mV), against 0.45% and 0.42% at
TT. The drop in millivolts rises by the ratio of the supplies, since the power hardly changes.

The top's sign-off (S12), its failing checks:

.. code-block:: text

   FAIL  parasitics   fail SS: 1 of 30870 loaded nets have no or partial parasitics (unrouted or open?): fabric_clk
   OPEN  electrical   fail slew/func/SS: 492 pins over; worst u_assoc/cand3_data[237] 0.9692 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.0001 ns (at least 0), det_data[35] to beat_records[35]/D; 2 of
                      12306 endpoints miss
   FAIL  clocks       fail slew/func/TT: 65.142 ps (at most 60), lane_record[220]/CLK; 10 of 4992 pins over
   FAIL  routing      fail opens: 1 of 30893 signal nets open: fabric_clk (port fabric_clk on M4 at 0.000
                      129.600 um does not reach clkbuf_0_fabric_clk/A)
   FAIL  ir           fail drop/VDD: 2.6529 % (at most 2.25), 16.7 mV at u_lane0 (76.104, 259.077)
                      fail drop/VSS: 2.6549 % (at most 2.25), 16.7 mV at u_lane3 (233.688, 64.773)
   FAIL  lvs          fail opens: 1 of 30895 nets open: fabric_clk

The changed control logic moved the top's placement, so every stage after it differs from G20. The flow's
own timing of the final database read setup -8.3 ps at `u_input.u_spare_gate.u_icg/ENA` from `det_valid`,
through three hold buffers that the first ECO round had inserted; sign-off, which counts the input budget
from the reference register that it chooses, passes setup. Three misses are new:

* The port net `fabric_clk` is open. Its routed wire starts near (1.9, 142.5) um, while the pin is on M4 at
  (0, 129.6) um, and the detailed router warned that no track passes through the pin's centre (DRT-0422).
  The extraction then finds no port on the net, so routing, lvs and parasitics fail on it. G37 had the same
  open net after its ECO round.
* Hold misses by 0.1 ps at FF at `beat_records[35]/D` from `det_data[35]`.
* Ten clock pins of the lane record registers, on their gated branches, see 65.1 ps of slew at TT against
  60 ps.

None was repaired by an ECO in this run. The top's drop at SS is 2.65% on either rail against its 2.25%
share; the same grid gave 2.18% judged at TT in S11. The worst node is the partition instance itself, which
draws its whole current through its M6 straps from the top's M7 straps, so the grid over the partitions sets
it (`top_second_pass.rst`, the static drop analysis I1). Each miss stands in `signoff/pending`.

The electrical row of the release run stays open: 492 partition pins over the slew limit at SS (504 in S11),
the worst at the association's candidate inputs from `u_lane3`.

The project's checks of the same run, each with its failing bad-input target run beside it. `make signoff`
stopped after the top's failed sign-off, before these, so they were run by hand with the same targets; the
signoff target now runs every check of the built levels and fails at the end.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift of the final netlists (`scan-shift-final`)
     - lane 2 of 2 chains, association 2 of 2, the engine 13 of 13 through the three netlists
   * - floorplan and scan on the final databases (`check-final`)
     - every item passes at each level: pin sides, keep-outs, orientations, chains, routing and supply
       layers, channels (5, widest 12.0 um), SLVT share (top 9.3%); the top's rows are 67.8% used
   * - four-state reset check on the final netlists (`xcheck-final`)
     - XCHECK NETLIST PASS: 107 `core_clk` and 46 `fabric_clk` cycles
   * - summed static drop at SS (`ir-sum`, supply 0.63 V from the corner's Liberty)
     - IR SUM FAIL: 3.2084% on VDD at `u_lane0` (the top's 2.6529% and the lane's 0.5556%), five sums above 3%
   * - notch (`check-notch`)
     - NOTCH PASS: nothing in the notch
   * - time `scan_en` needs ahead of the tester's edge (`scan-enable`)
     - lane 811.2 ps, association 1,681.6 ps; the engine cannot be timed: the open `fabric_clk` net has no
       parasitics on the clock paths of the `fabric_clk` registers (exit 2)
   * - flat timing, func and shift, SS and FF (`flat-timing`, F10)
     - FLAT TIMING FAIL, cannot judge: one driver in the top without parasitics (`fabric_clk`). Its sessions
       read setup at SS lanes +40.2 ps, association +23.3 ps, top +1.7 ps, and hold at FF -0.1 ps at the top's
       `beat_records[35]/D`
   * - the top's hand-off views (`handoff`)
     - not run

The integration notes' tables could not be written from this run (`make integration-tables` stops on the
missing `scan_en` figure of the engine), so they stay the release run's, with drops at TT.
