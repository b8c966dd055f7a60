Honolulu-DAF integration notes
==============================

These notes are for the SoC team that places the engine. The ports and registers are in the interface note,
and the function in the specification.

Placement and supply
--------------------

* The engine is an L: the bounding rectangle of 309.744 x 432.000 um less its north-east quarter, which is
  left free for the safety island's lockstep MCU. No pin, cell, wire or supply shape of the engine lies in the
  notch, on any layer.
* `det_` pins are on the south edge under the input logic (west half of the south-west quadrant), `mrg_` pins
  on the south edge under the staging SRAMs, `core_clk` between them, and `ahb_`, `fabric_clk`,
  `fabric_rst_n` and `scan_` on the west edge. The notch edges carry no pins.
* Signals use M1 to M7. M7 also carries supply straps (0.288 um at a 5.4 um pitch for each pair) that land
  on the partitions' M6 straps. M8 and M9 carry the power meshes (2 um straps at a 7.2 um pitch for each
  pair). The SoC feeds each rail at M9 points 43.2 um apart, VDD and VSS staggered by 21.6 um, one 16 um pad
  over each point; the analysis feeds the M9 strap under a pad at five points 3.2 um apart along it. The
  engine's static drop share is 2.25% at the top and 0.75% within each partition, judged with these feed
  points only.
* In shift mode the tester holds `core_rst_n` released while the clocks run, and every port keeps 40% of
  the 10 ns tester cycle on each side.

Clocks and resets
-----------------

* `core_clk` (933 MHz) and `fabric_clk` (400 MHz) are asynchronous. In shift mode both carry the 100 MHz
  tester clock with `scan_en` and `scan_mode` at 1.
* `core_rst_n` may be asserted at any time; it is synchronized inside. `fabric_rst_n` must be released on a
  `fabric_clk` edge, as AHB requires of HRESETn.
* Minimum reset lengths, with both clocks running: `core_rst_n` 16 `core_clk` and 4 `fabric_clk` cycles,
  `fabric_rst_n` 4 `fabric_clk` and 8 `core_clk` cycles. After a core reset, software commits the
  configuration again.

Streams
-------

* The NoC bridge marks each sub-frame's header with `det_first` and its last beat with `det_last`, and keeps a
  beat valid until it is taken, also through a core reset of the engine.
* The consumer drops an unfinished merged list when it sees `mrg_first`. The order of records within a list
  is free.
* Port budgets at the top are the specification's: `det_` and `mrg_` inputs 590 ps and outputs 536 ps of the
  core period, `ahb_` 1.125 ns of the fabric period, against the mean clock arrival at the port registers.

Partitions
----------

The lane is hardened once and placed four times (`u_lane0` and `u_lane1` in R0 in the north-west quadrant,
`u_lane2` in MX and `u_lane3` in R0 in the south-east one), under one constraint set. Against the mean clock
arrival at the partition's registers, every lane input has 750 ps of the 1,071.8 ps period outside the
partition, and the candidate and overflow outputs 800 ps, changing no sooner than 20 ps after that arrival.
The association's candidate inputs arrive within 470 ps and no sooner than 20 ps, and its other ports have
750 ps outside. The port budget table gives the figures these rest on. Both partitions end their grid in M6 straps, which the top joins with M7 straps.

Measured figures
----------------

The latest build (lane R16, association R17, top S5) gave the figures below. The top is not signed off; its
open items are in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - association
     - top
   * - static drop, VDD / VSS
     - 0.45% / 0.44%
     - 0.42% / 0.38%
     - 2.18% / 2.18%, summed with a partition's own 2.63% at most
   * - mean clock latency behind the clock pin, SS
     - 259.6 ps
     - 300.1 ps
     - 619.6 ps from `core_clk` to the registers
   * - port skew, SS (limit 53.6 ps)
     - 25.1 ps
     - 48.4 ps
     - 32.1 ps
   * - placed cells
     - 25,611
     - 42,579
     - 28,240 of its own

Hand-off views
--------------

`make LEVEL=daf_top handoff` builds the engine's views and copies them into `build/daf_top/handoff`. The
partitions' views are made first by their own levels, and the top reads them. The layout holds the
partitions' layout, merged in when the top's DEF is streamed out. The timing models are timed from the
functional constraints, each corner in a session of its own, and each reads the partitions' models of the
same corner.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - make target
     - built by
   * - layout
     - `final.gds`
     - `final`
     - `flow/common/gds.sh`, from the DEF of `flow/common/final.tcl`
   * - abstract
     - `daf_top.lef`
     - `views`
     - `flow/common/abstract.tcl`, then `scripts/notch_abstract.py`
   * - timing models, SS, TT and FF
     - `daf_top_slow.lib`, `daf_top_typical.lib`, `daf_top_fast.lib`
     - `views`
     - `flow/common/timing_model.tcl`
   * - netlist
     - `final.v`
     - `final`
     - `flow/common/final.tcl`
   * - parasitics
     - `final.spef`
     - `final`
     - `flow/common/final.tcl`
   * - constraints, functional and scan shift
     - `daf_top_func.sdc`, `daf_top_shift.sdc`
     - `handoff`
     - `flow/common/handoff_sdc.tcl`, from `sdc/daf_top_func.sdc` and `sdc/daf_top_shift.sdc`

The hand-off constraints are the project's, read on the final database with its parasitics and written out
by `write_sdc`: each port budget names the register clock pin at the mean clock arrival that it counts from,
so the file stands without the sign-off tool's helper. The project's files in `sdc/` give the reasons for
each exception.

`make integration-tables` writes the tables of outline, pins by edge, feed points and drops, SRAM powers,
scan chains, clock entry points and partition clock pin latencies from the latest build
(`scripts/integration_tables.py`).

The abstract states the L. Its obstructions cover the L only, and an OVERLAP polygon in its OBS gives the
outline. A tool that reads it needs a layer named `OVERLAP` of type OVERLAP in its technology LEF. The
kit's technology LEF has none, so OpenROAD given that file warns once and skips the polygon.

`make check-notch` checks the final layout and DEF for anything of the engine in the notch: every shape of
the layout on every layer, and the DEF's pins, cells, wires, supply straps and fill. The notch is the
north-east quarter of the die's bounding box, taken from the DEF.
