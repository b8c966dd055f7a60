Top: ECO, first sign-off run and a second floorplan
===================================================

ECO with every wire rerouted (G8)
---------------------------------

On G7's routed database the ECO's repair found the same misses as in G7 (48 slews, 43 hold endpoints and 139
with the test ports free) and added 70 buffers and resized 2 cells. The reroute of the touched nets alone had
stopped with DRT-1231 on two scan pins of nets that the repair had not touched. With `ECO_REROUTE = all`
(`flow/common/eco.tcl`) the stage takes up every signal wire and routes again along the kept guides:

.. code-block:: text

   ECO: 104 cells added or resized
   ECO: wires of 31744 nets destroyed
   [INFO DRT-0199]   Number of violations = 9351.
   [INFO DRT-0199]   Number of violations = 1302.
   [INFO DRT-0199]   Number of violations = 0.
   2730.72 s 20879220 kB

45 minutes at eight threads, 20.9 GB at the peak, and a clean route. The top's config now sets
`ECO_REROUTE := all`. G8's database was not taken further, for the reason in the next section.

First sign-off run of the top (S1)
----------------------------------

To find what sign-off makes of the top before the ECO's result existed, G7's routed database went through
the final stage (fill, extraction, netlist; one minute) and the GDS merge with the partitions' GDS
(17 seconds) in a folder of its own, and then through `signoff run --only logic,layout,timing`
(drc, lvs and the function group left out). SIGNOFF FAIL, with these items:

.. code-block:: text

   FAIL  structure    fail constant_output: ahb_hreadyout, ahb_hresp
                      fail unread_input: 22 unread inputs: ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
   FAIL  macros       fail lef/daf_assoc: 1415 differences from the LEF that the layout was made with:
                      the size, the obstructions on LVTN, ...
   FAIL  electrical   fail slew/func/SS: 27 pins over; worst place7296/A 0.406 ns (at most 0.32)
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[12]
   FAIL  slack        fail setup/func/SS: -0.034169 ns, det_valid to u_input.u_head_gate.u_icg/ENA
                      fail hold/func/FF: -0.013919 ns, ... to u_staging.g_bank[1].u_sram.u_ram/wd_in[22]
                      fail output_setup/shift/SS: -0.37483 ns, core_rst_n to mrg_valid
                      fail removal/shift/SS: -0.11507 ns, core_rst_n to reset_synced_n/RESETN
   FAIL  ir           fail drop/VDD: 9.2611 % (at most 2.25), 64.8 mV at u_lane3 (233.688, 65.157)
                      fail drop/VSS: 32.066 % (at most 2.25), 224 mV at wire11860 (2.592, 219.78)
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.090648 ns (at most 0.05359), beat_records[86]/CLK
                      fail slew/func/TT: 200.22 ps (at most 60), g_ego[0].u_ego.other2[26]/CLK; 499 of 4971
   PASS  placement, size, grid, equiv, crossings, routing, rtl, power (214.85 mW), parasitics, corners,
         exceptions, constrained, sdc

Diagnosis and fixes, item by item:

* structure: the AHB-Lite slave has no wait states and never signals an error, decodes word accesses only
  and has no register field above bit 19. The two tied outputs and 22 unread inputs are now listed under
  `[[allow]]` with that reason.
* macros: the top's floorplan of tree C7 had taken the association's pins from an abstract of the
  association's power-grid database of run R9, 120.528 um wide. The association that was then rebuilt and signed off (R10, R11) is 120.096 um wide, and 1,400 of its
  1,538 signal pins sit at other places than in that abstract. Every top run from C7 to G8 therefore rests
  on an association that does not exist, and its GDS would not connect. The top is floorplanned again from
  the association's current views (G9).
* electrical, hold: what the ECO mends (G8 found these same misses).
* port_buffers: the tree stage's chain reordering hung the first flop of chain 12 on the `scan_in[12]` port's
  own net, past the port's input buffer, which was left with no load. Chains 10 and 11 were saved only by
  hold buffers. `flow/common/restitch.tcl` now starts each chain behind the port's input buffer.
* shift slack: in shift the core reset runs from the pin through the test bypass, and with half of the tester
  cycle on each side a path from `core_rst_n` to an output had nothing left. The shift constraints now give
  each port 40% of the cycle and, as in func, no hold or removal check from the asynchronous reset (the
  tester moves it only with the clocks stopped). A timing-only run on the same database then had no shift
  miss left.
* ir: see run I1 below.
* clocks, slew: the tree builder's own legalization had put every buffer of the egomotion stages' gated trees
  on one column at x = 26.2 um, the west edge of the association's halo, while their sinks lie 30 to 60 um
  east around the first staging SRAM. A rerun of the tree stage alone showed the buffers there before the
  detailed placer ran (`clock_tree_synthesis` placed `clkbuf_3_4__f_g_ego[0].u_ego.clk2` at 26.208, 51.079 for
  sinks at x 53 to 87). The top's tree is now built with `-no_obstruction_aware` (`CTS_OBSTRUCTION_AWARE := 0`):
  in G9 the same branch's buffers sit among their sinks.
* clocks, port skew and the gate-enable setup miss: not fixed. The input and frame gates' branches reach their
  port registers up to 90 ps ahead of the register mean. A pass that delays early gates' branches to the mean
  was written and tried on G7's tree database: at placement parasitics the branches of those gates lay within
  20 ps of the mean, so it could not see the spread inside a branch that sign-off reads, and it was left out.

Static drop of the top grid (I1)
--------------------------------

The drop was analysed on copies of the routed top (S1's database) with the grid taken off and built again by
pdngen with other straps, through sign-off's own IR script (`ir/VDD.tcl` of the S1 run) with its cell powers,
its layer resistances and feed boxes at the feed points. Worst drop:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as built: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 21.6 um, core grid halo 2.16 um, one feed
       point a pad
     - 8.45%
     - 31.83%
   * - core grid halo 1.56 um
     - 8.46%
     - 9.56%
   * - and five feed points along the strap under each 16 um pad
     - 4.91%
     - 4.68%
   * - and M8 and M9 2 um at 10.8 um
     - 3.28%
     - 3.13%
   * - the same with M8, M9 and V8 at 1% of their resistance
     - 2.39%
     -
   * - the same with M6, M7, V6 and V7 at 1% of their resistance
     - 1.57%
     -
   * - M7 0.544 um at 5.4 um, M8 and M9 2 um at 7.2 um (1 um apart, as wide straps need)
     - 2.04%
     - not run (feed boxes off the straps at the notch)
   * - M7 0.544 um at 10.8 um, M8 and M9 2 um at 7.2 um
     - 2.72%
     - not run
   * - M7 0.288 um at 5.4 um, M8 and M9 2 um at 7.2 um
     - 2.03%
     - 2.03%

The 31.8% on VSS was the topmost rail of the channel between `u_assoc` and `u_lane0`: the core grid stopped
at the partitions' 2.16 um halo, and the M5 VSS straps ended at y = 219.263 um, below that rail at 219.78 um,
which was then fed only along its own length from the far end of the channel. With the grid's halo at
1.56 um, inside the rows' 2.16 um, every rail lies under the straps. The rest is the current that the
partitions draw through their M6 straps from the top's M7. On an intermediate grid (M7 1.088 um at 10.8 um,
M8 and M9 2 um at 5.4 um with 0.7 um between them, neither of which the rules allow) the drop was 2.50%; with
M6 at 1% of its resistance it fell to 1.66%, with M7 or V6 so reduced only to 2.20% and 2.25%. So it is the spreading along the partitions' own M6 straps between two M7 crossings that counts,
and M7 straps twice as dense, even narrower ones, halve it. With M8 and M9 at the widest straps the drop came
under the 2.25% share. The flow's grid (`flow/daf_top/pdn.tcl`) and the feed points (`scripts/feed_points.py`,
five points a pad, only those on a strap) follow the last row; 0.544 um M7 straps were tried first (G9).

Flat timing before and after the rebudget (F1, F2)
--------------------------------------------------

`make flat-timing` with S1's top (its final netlist and sign-off SPEF) and the partitions' sign-off outputs:
F1 with the first-budget lane (R5) and association (R6), F2 with the rebudgeted ones (R7, R11). Each took
about four and a half minutes for four sessions. F2 ran before the shift budgets went to 40%, which leaves
its func figures as they are. From each `report.txt`, func at SS:

.. code-block:: text

   F1
   group        setup ps      hold ps setup <0  hold <0 endpoints
   u_lane0          13.5         24.7        0        0      4878
   u_lane1          13.5         24.7        0        0      4878
   u_lane2          13.4         24.7        0        0      4878
   u_lane3           6.6         24.6        0        0      4878
   u_assoc         -73.4         15.6        2        0     20468
   top             -90.8          8.8       56        0     10397
   F2
   group        setup ps      hold ps setup <0  hold <0 endpoints
   u_lane0          32.8         29.0        0        0      4878
   u_lane1          32.8         29.0        0        0      4878
   u_lane2          31.9         29.0        0        0      4878
   u_lane3          30.7         29.0        0        0      4878
   u_assoc           8.4         14.1        0        0     20492
   top             -82.5          8.8       37        0     10397

The per-instance boundary figures and what they mean stand in the port budget table (`doc/budgets.rst`).
S1's top is the routed G7 database without its ECO, on the floorplan with the older association abstract,
so the top's own misses here are not the final top's.

Second floorplan (G9, G10)
--------------------------

The top was floorplanned again from the current partition views (association R10, lanes R7), with S1's
fixes: the new grid, the tree built without the builder's legalization, and the chain start behind the port
buffer. Floorplan, scan, grid, placement and tree took ten minutes at six threads.

G9, with 0.544 um M7 straps at 5.4 um: the tree stage ended at -18.9 ps setup and +9.7 ps hold, with the
staging SRAMs' clock pins hung 27 and 29 um from their leaves (56 and 72 um in C7) and the egomotion trees'
buffers among their sinks. Its global route kept 20 grid cells of overflow from iteration 40 on, five nets
from `u_lane1` to the association (`cand_lid[104]`, `[106]`, `[108]`, `cand_data[682]`, `cand_hit[10]`) that
the router sent sideways over `u_lane0`'s east end, where the top has no horizontal layer. It was stopped at
iteration 88 of 100:

.. code-block:: text

   build/top_r2/7_groute.conges-40.rpt   20 violations
   build/top_r2/7_groute.conges-80.rpt   14 violations

G10, with 0.288 um M7 straps at the same pitch (the same drop in I1, a third fewer M7 tracks taken): placed
and treed again (-85.2 ps setup after the tree, a different placement), its global route converged in
11 iterations (13 minutes at six threads) with no overflow, and its repairs left -45.3 ps setup and +9.7 ps
hold:

.. code-block:: text

   M7             1074387        103351            9.62%             0 /  0 /  0
   Total          6047322        916620           15.16%             0 /  0 /  0

The failing setup endpoints are clock gate enables fed from input ports, as in G6: `mrg_ready` into
`u_packer.u_output_gate` and `u_frame.u_status_gate` (-45.3 and -45.1 ps), and `det_data` into the input
registers (-12.4 ps).

Sign-off of G10 before its ECO (S2)
-----------------------------------

While G10's ECO ran, its routed database went through the final stage and the GDS merge in a folder of its own
and through `signoff run --only logic,layout,timing`. Against S1: structure, macros (the association's
abstract now matches its layout) and the shift slack pass; the flow's own timing of this database was
-29.7 ps setup and -0.4 ps hold.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 97 pins over; worst _36765_/Y 0.381 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.031214 ns (at least 0), det_data[59] to beat_records[59]/D;
                      9 of 12266 endpoints miss
                      fail hold/func/FF: -0.000367 ns (at least 0), status_cycles[1]/QN to
                      u_control.snapshot_cycles[1]/D; 2 of 12265 endpoints miss
   FAIL  constrained  fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an
                      asynchronous one a set_max_delay): core_rst_n
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.067924 ns (at most 0.05359),
                      mrg_data_reg[120]/CLK at 0.4856, mean 0.5536; 128 of 412 port registers over
                      fail slew/func/TT: 96.515 ps (at most 60), scan_lockup_19/CLK; 29 of 4971 pins over
   FAIL  ir           fail drop/VDD: 2.4276 % (at most 2.25), 17 mV at clkbuf_3_3_0_u_dispatch.g_lane[1].lane_clk
                      (60.804, 86.13)
                      fail drop/VSS: 2.5987 % (at most 2.25), 18.2 mV at clkbuf_1_0_0_u_dispatch.g_lane[0].lane_clk
                      (60.804, 86.4)
   power 214.3 mW

* The shift constraints now bound `core_rst_n` by `set_max_delay` as the functional ones do; a timing-only
  run on the same database then passed constrained, exceptions and sdc.
* The drop is within the share at the partitions now (at most 15.3 mV at `u_lane0`); the worst lies in the
  3.9 um strip between the staging SRAMs' north edge (85.1 um) and the association (89.04 um) and west of the
  first SRAM, where the core grid's halos around both leave the rows little strap. Not fixed in this pass.
* The lockup latches' clock pins over the slew limit: the chain reordering places each latch at the flop it
  feeds and hangs it on the clock net of the flop before it, which can be far away. Not fixed in this pass.
* Port skew is down from 90.6 to 67.9 ps and the gate-enable setup misses are gone, but input port registers
  still reach 31 ps of setup miss at SS. Not fixed in this pass.

G10 to GDS and its sign-off run (S3)
------------------------------------

G10's detailed route ended clean in 39 minutes at twelve threads (10,518 violations after the first pass,
21.8 GB at the peak). The ECO (all wires rerouted) added or resized 53 cells and routed clean in 45 minutes;
the final stage and the GDS merge followed. The flow's own timing of the final database: -34.7 ps setup,
+1.1 ps hold, 28,909 cells, 4,278.6 um2 of cell area, 8.2% SLVT.

`signoff run signoff/daf_top.toml --record`:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 11 pins over; worst _36760_/Y 0.3495 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.034528 ns (at least 0), det_data[59] to beat_records[59]/D;
                      10 of 12266 endpoints miss, by 0.1145 ns in all
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.06692 ns (at most 0.05359), mrg_data_reg[120]/CLK
                      at 0.4857, mean 0.5527; 128 of 412 port registers over
                      fail slew/func/TT: 97.175 ps (at most 60), scan_lockup_12/CLK; 29 of 4971 pins over
   FAIL  ir           fail drop/VDD: 2.3323 % (at most 2.25), 16.3 mV at
                      clkbuf_3_3_0_u_dispatch.g_lane[1].lane_clk (60.804, 86.13)
                      fail drop/VSS: 2.4584 % (at most 2.25), 17.2 mV at
                      clkbuf_1_0_0_u_dispatch.g_lane[0].lane_clk (60.804, 86.4)
   PASS  lock, placement, size, structure, design, grid, parasitics, corners, crossings, equiv, bench,
         constrained, exceptions, sdc, coverage, macros, power, gatesim, routing, mutants, rtl, lvs

Its mutant draw passed with two survivors already in the mutant record: the lane fill's reset term
(`rtl/daf_lane_fill.sv:36`, a lane survivor not yet answered) and the fabric commit synchronizer's reset
(`rtl/daf_sync2.sv:12`, which no reset of the specified length can show). Hold now passes at every corner and mode (+1.1 ps). DRC ran 258 rules on the merged GDS in 31 minutes and found
nothing. The misses were written into `signoff/pending` with their causes while the run went on, so S3 ended
SIGNOFF FAIL; S4, the same run again on the same database, ended SIGNOFF OPEN (ir, slack, clocks, electrical,
and levels while the association is open), with the record check within 2% of S3's figures. The
project's own checks of the final netlists passed: `make LEVEL=daf_top scan-shift-final` (13 of 13 chains,
the partitions' ten through their instances), `check-final` and `make xcheck-final`.

Flat timing of the final top (F3)
---------------------------------

`make flat-timing` with S3's top and the signed-off partitions (lane R7, association R11), func:

.. code-block:: text

   SS     group        setup ps      hold ps setup <0  hold <0 endpoints
          u_lane0          32.8         29.0        0        0      4878
          u_lane1          28.9         29.1        0        0      4878
          u_lane2         -39.4         29.0        2        0      4878
          u_lane3          32.8         29.0        0        0      4878
          u_assoc           8.2         12.7        0        0     20492
          top             -69.4         12.2      327        0     10397
   FF     u_assoc         392.1        -20.0        0        7     20492
          top             123.2         -6.0        0       28     10397

Flat, the top's own setup is worse than sign-off reads it on the partitions' views (-69.4 against
-34.5 ps): the input registers (`beat_records[59]`), the overflow counter fed by the lanes'
`ins_overflow_valid` (-62.9 ps) and the frame's status gate (-59.6 ps). `u_lane2`'s two misses are its
`scan_in[0]` input in func mode (-39.4 ps). At FF, hold into the association's skid registers
(`stg_read_ready`, -20.0 ps) and 28 top endpoints (-6.0 ps) fail flat but pass on the views: the top's hold
repair sees the association only through its timing view. These are listed as misses of the flat timing,
not repaired in this pass.
