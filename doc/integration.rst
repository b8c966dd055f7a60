Honolulu-DAF integration notes
==============================

These notes are for the SoC team that places the engine. The ports and registers are in the interface note,
and the function in the specification.

Outline
-------

The engine is an L: the bounding rectangle less its north-east quarter, which is left free for the safety
island's lockstep MCU. No pin, cell, wire or supply shape of the engine lies in the notch, on any layer, and
the top's DEF blocks it on every layer and for placement. `make check-notch` checks this on the final layout.
The tables below are those of the top's sign-off S18 of its routed database after the closing ECO rounds
(G39, with the second round run again on the association's views after the frame-rate repair, G40), and of
the lane's and the association's sign-off runs R29 and R30, with drops and powers at SS.
The tables in these notes are written by `make integration-tables` from the build outputs, and each caption
names the level, run and files it comes from.

.. list-table:: Outline (daf_top run S18: build/daf_top/final.def)
   :header-rows: 1

   * - item
     - coordinates (um)
     - size
   * - bounding box
     - (0.000, 0.000) to (309.744, 432.000)
     - 309.744 x 432.000 um
   * - notch (north-east quarter)
     - (154.872, 216.000) to (309.744, 432.000)
     - 154.872 x 216.000 um
   * - L
     - (0.000, 0.000) to (309.744, 0.000) to (309.744, 216.000) to (154.872, 216.000) to (154.872, 432.000) to (0.000, 432.000)
     - 100,357.1 um^2
   * - blocked over the notch
     - M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad, placement
     -  

.. list-table:: Edges of the outline, counterclockwise (daf_top run S18: build/daf_top/final.def)
   :header-rows: 1

   * - edge
     - from (um)
     - to (um)
     - length (um)
     - signal pins
   * - south
     - (0.000, 0.000)
     - (309.744, 0.000)
     - 309.744
     - 270
   * - east
     - (309.744, 0.000)
     - (309.744, 216.000)
     - 216.000
     - 0
   * - notch, south edge
     - (309.744, 216.000)
     - (154.872, 216.000)
     - 154.872
     - 0
   * - notch, west edge
     - (154.872, 216.000)
     - (154.872, 432.000)
     - 216.000
     - 0
   * - north
     - (154.872, 432.000)
     - (0.000, 432.000)
     - 154.872
     - 0
   * - west
     - (0.000, 432.000)
     - (0.000, 0.000)
     - 432.000
     - 124

The lanes stand in two orientations, mirrors only. `u_lane0` and `u_lane1` are in R0 in the north-west
quadrant, `u_lane2` is in MX (FS in the DEF) at the north end of the south-east quadrant, and `u_lane3` is in
R0 south of it.

.. list-table:: Partitions in the outline (daf_top run S18: build/daf_top/final.def; daf_lane run R29, daf_assoc run R30: build/LEVEL/final.def)
   :header-rows: 1

   * - instance
     - level
     - orientation
     - lower left (um)
     - upper right (um)
     - size (um)
   * - `u_lane0`
     - daf_lane
     - N
     - (3.312, 222.000)
     - (148.896, 299.760)
     - 145.584 x 77.760
   * - `u_lane1`
     - daf_lane
     - N
     - (3.312, 311.760)
     - (148.896, 389.520)
     - 145.584 x 77.760
   * - `u_lane2`
     - daf_lane
     - FS
     - (160.896, 110.160)
     - (306.480, 187.920)
     - 145.584 x 77.760
   * - `u_lane3`
     - daf_lane
     - N
     - (160.896, 28.080)
     - (306.480, 105.840)
     - 145.584 x 77.760
   * - `u_assoc`
     - daf_assoc
     - N
     - (28.800, 89.040)
     - (148.896, 210.000)
     - 120.096 x 120.960

Pins
----

Every signal pin is on the south or the west edge. The east edge, both notch edges and the north edge carry
none. Pins stand at least 0.192 um apart on one layer, and the pin placer chooses the order of the bits within
a bus, so bits are not in numeric order. The exact position of every pin is in the abstract (`daf_top.lef`).

* South edge, from west to east: `core_rst_n`, the detection stream under the input logic, `core_clk`, and
  the merged stream under the staging SRAMs. All are on M5.
* West edge, from south to north: the test ports, `fabric_clk`, and the AHB-Lite slave with `fabric_rst_n`
  among its pins. These are on M4 and M6, with the signals of one interface interleaved.

.. list-table:: Signal pins by interface, west to east along the south and north edges, south to north along the others (daf_top run S18: build/daf_top/final.def)
   :header-rows: 1

   * - interface
     - edge
     - pins
     - layers
     - from (um)
     - to (um)
     - closest pitch (um)
     - order along the edge
   * - core
     - south
     - 1
     - M5
     - 50.076
     - 50.076
     -  
     - `core_rst_n`
   * - detections in
     - south
     - 132
     - M5
     - 50.268
     - 75.420
     - 0.192
     - `det_valid`, `det_ready`, `det_last`, `det_first`, `det_data` (128, `det_data[9]` to `det_data[0]`)
   * - core
     - south
     - 1
     - M5
     - 77.436
     - 77.436
     -  
     - `core_clk`
   * - merged out
     - south
     - 136
     - M5
     - 120.924
     - 146.844
     - 0.192
     - `mrg_data[0]`, `mrg_valid`, `mrg_ready`, `mrg_last`, `mrg_kind` (4, `mrg_kind[3]` to `mrg_kind[0]`), `mrg_first`, `mrg_data` (127, `mrg_data[9]` to `mrg_data[100]`)
   * - test
     - west
     - 28
     - M4, M6
     - 23.824
     - 62.800
     - 0.052
     - interleaved in 18 runs: `scan_in` (13), `scan_out` (13), `scan_mode` (1), `scan_en` (1); first `scan_in[6]`, last `scan_out[3]`
   * - fabric
     - west
     - 1
     - M4
     - 129.612
     - 129.612
     -  
     - `fabric_clk`
   * - AHB-Lite
     - west
     - 52
     - M4, M6
     - 194.128
     - 203.868
     - 0.140
     - interleaved in 33 runs: `ahb_haddr` (8), `ahb_hrdata` (22), `ahb_hwdata` (15), `ahb_htrans` (1), `ahb_hsize` (2), `ahb_hreadyout` (1), `ahb_hresp` (1), `ahb_irq` (1), `ahb_hsel` (1); first `ahb_haddr[10]`, last `ahb_hwdata[31]`
   * - fabric
     - west
     - 1
     - M6
     - 203.920
     - 203.920
     -  
     - `fabric_rst_n`
   * - AHB-Lite
     - west
     - 42
     - M4, M6
     - 204.060
     - 207.952
     - 0.052
     - interleaved in 38 runs: `ahb_hwdata` (17), `ahb_hrdata` (10), `ahb_hready` (1), `ahb_haddr` (4), `ahb_htrans` (1), `ahb_hprot` (4), `ahb_hburst` (3), `ahb_hsize` (1), `ahb_hwrite` (1); first `ahb_hwdata[30]`, last `ahb_hwdata[13]`

Supply and static drop
----------------------

Signals use M1 to M7. M7 also carries supply straps (0.288 um at a 2.7 um pitch for each pair) that land on
the partitions' M6 straps. M8 and M9 carry the power meshes (2 um straps at a 7.2 um pitch for each pair).
The SoC feeds each rail at M9 pads on a 43.2 um grid, one 16 um pad over each point, and the analysis feeds
the M9 strap under a pad at five points 3.2 um apart along it. No feed point lies in the notch.

.. list-table:: Supply feed points of the top, one pad a group of points; VSS pads lie 24.600 um east and 21.600 um north of VDD pads (daf_top run S18: signoff/daf_top.feeds.toml, build/signoff/daf_top/report.json)
   :header-rows: 1

   * - rail
     - layer
     - pads
     - points
     - points a pad
     - pad pitch x (um)
     - pad pitch y (um)
     - first pad centre (um)
     - last pad column x, row y (um)
   * - VDD
     - M9
     - 60
     - 300
     - 5, 3.200 um apart
     - 43.200
     - 43.200
     - (5.080, 10.800)
     - 307.480, 399.600
   * - VSS
     - M9
     - 50
     - 250
     - 5, 3.200 um apart
     - 43.200
     - 43.200
     - (29.680, 32.400)
     - 288.880, 421.200

Each partition's own analysis feeds its rails over its M6 pin shapes, which are the straps that the top's M7
straps land on.

.. list-table:: Where each level's static drop analysis feeds its rails (daf_top run S18, daf_lane run R29, daf_assoc run R30: build/signoff/LEVEL/report.json)
   :header-rows: 1

   * - level
     - rail
     - fed at
   * - daf_top
     - VDD
     - 300 points on M9
   * - daf_top
     - VSS
     - 250 points on M9
   * - daf_lane
     - VDD
     - 14 pin shapes on M6
   * - daf_lane
     - VSS
     - 14 pin shapes on M6
   * - daf_assoc
     - VDD
     - 22 pin shapes on M6
   * - daf_assoc
     - VSS
     - 22 pin shapes on M6

The static drop limit of 3% a rail is shared between the levels, since their drops add: 0.75% within each
partition and 2.25% at the top, all judged with the feed points above only. In run S18 the top's worst
drop at SS is 2.02% on VDD and 1.85% on VSS, and every partition instance stays at 2.58% or below once its own
drop (runs R29 and R30) is added to the top's drop at the instance.

.. list-table:: Static drop share of each level and its worst drop; a partition's own share and the top's add to 3.00% a rail (daf_top run S18, daf_lane run R29, daf_assoc run R30: signoff/LEVEL.limits.toml, build/signoff/LEVEL/report.json)
   :header-rows: 1

   * - rail
     - level
     - share
     - worst drop
     - mV
     - at (level coordinates, um)
   * - VDD
     - daf_top
     - 2.25%
     - 2.02%
     - 12.70
     - `u_lane3` at (233.688, 65.157)
   * - VDD
     - daf_lane
     - 0.75%
     - 0.56%
     - 3.50
     - `g_way_ram[1].u_sram.u_ram` at (64.412, 55.824)
   * - VDD
     - daf_assoc
     - 0.75%
     - 0.59%
     - 3.74
     - `clkbuf_leaf_15_core_clk` at (83.268, 79.110)
   * - VSS
     - daf_top
     - 2.25%
     - 1.85%
     - 11.70
     - `u_lane2` at (233.688, 151.227)
   * - VSS
     - daf_lane
     - 0.75%
     - 0.55%
     - 3.45
     - `g_way_ram[1].u_sram.u_ram` at (64.412, 55.440)
   * - VSS
     - daf_assoc
     - 0.75%
     - 0.61%
     - 3.83
     - `clkbuf_leaf_15_core_clk` at (83.268, 78.840)

.. list-table:: Static drop summed at each partition instance: its own worst drop and the top's at the instance (daf_top run S18, daf_lane run R29, daf_assoc run R30: build/signoff/LEVEL/report.json, build/signoff/daf_top/ir/RAIL.voltage.csv)
   :header-rows: 1

   * - rail
     - instance
     - level
     - own
     - top at the instance
     - sum
     - limit
   * - VDD
     - `u_lane0`
     - daf_lane
     - 0.56%
     - 1.63%
     - 2.19%
     - 3.00%
   * - VDD
     - `u_lane1`
     - daf_lane
     - 0.56%
     - 1.61%
     - 2.16%
     - 3.00%
   * - VDD
     - `u_lane2`
     - daf_lane
     - 0.56%
     - 1.92%
     - 2.48%
     - 3.00%
   * - VDD
     - `u_lane3`
     - daf_lane
     - 0.56%
     - 2.02%
     - 2.58%
     - 3.00%
   * - VDD
     - `u_assoc`
     - daf_assoc
     - 0.59%
     - 1.10%
     - 1.69%
     - 3.00%
   * - VSS
     - `u_lane0`
     - daf_lane
     - 0.55%
     - 1.42%
     - 1.96%
     - 3.00%
   * - VSS
     - `u_lane1`
     - daf_lane
     - 0.55%
     - 1.39%
     - 1.93%
     - 3.00%
   * - VSS
     - `u_lane2`
     - daf_lane
     - 0.55%
     - 1.85%
     - 2.40%
     - 3.00%
   * - VSS
     - `u_lane3`
     - daf_lane
     - 0.55%
     - 1.85%
     - 2.40%
     - 3.00%
   * - VSS
     - `u_assoc`
     - daf_assoc
     - 0.61%
     - 1.79%
     - 2.40%
     - 3.00%

SRAMs
-----

The engine holds 22 SRAMs: four `fakeram_256x64` in each lane, four `fakeregfile_128x64` in the association
partition and the two `fakeram_256x128` staging SRAMs at the top. The specification gives 5 mW per 256x64,
4 mW per 128x64 and 8 mW per 256x128 SRAM for IR analysis. Note that the static drop analysis draws each
SRAM's Liberty power on the workload in addition to that figure, so the drops above count 2.6 to 5.2 mW more
for each SRAM than the specification's figure alone.

.. list-table:: SRAMs by instance, with the power that the static drop analysis draws from each: its Liberty power in the bench run test=workload, mode func, at SS, plus the stated IR figure (daf_top run S18, daf_lane run R29, daf_assoc run R30: build/signoff/LEVEL/power/instances.tsv, build/signoff/LEVEL/ir/VDD.tcl and VSS.tcl, signoff/LEVEL.limits.toml)
   :header-rows: 1

   * - instance
     - macro
     - Liberty (mW)
     - stated for IR (mW)
     - used for IR (mW)
   * - `u_staging.g_bank[0].u_sram.u_ram`
     - fakeram_256x128
     - 2.65
     - 8.00
     - 10.65
   * - `u_staging.g_bank[1].u_sram.u_ram`
     - fakeram_256x128
     - 2.66
     - 8.00
     - 10.66
   * - `u_lane0/g_way_ram[0].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_lane0/g_way_ram[1].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane0/g_way_ram[2].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane0/g_way_ram[3].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_lane1/g_way_ram[0].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_lane1/g_way_ram[1].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane1/g_way_ram[2].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane1/g_way_ram[3].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_lane2/g_way_ram[0].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_lane2/g_way_ram[1].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane2/g_way_ram[2].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane2/g_way_ram[3].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_lane3/g_way_ram[0].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_lane3/g_way_ram[1].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane3/g_way_ram[2].u_sram.u_ram`
     - fakeram_256x64
     - 2.65
     - 5.00
     - 7.65
   * - `u_lane3/g_way_ram[3].u_sram.u_ram`
     - fakeram_256x64
     - 2.66
     - 5.00
     - 7.66
   * - `u_assoc/u_price.g_bank[0].u_bank.u_bank.u_rf`
     - fakeregfile_128x64
     - 5.15
     - 4.00
     - 9.15
   * - `u_assoc/u_price.g_bank[1].u_bank.u_bank.u_rf`
     - fakeregfile_128x64
     - 5.15
     - 4.00
     - 9.15
   * - `u_assoc/u_price.g_bank[2].u_bank.u_bank.u_rf`
     - fakeregfile_128x64
     - 5.15
     - 4.00
     - 9.15
   * - `u_assoc/u_price.g_bank[3].u_bank.u_bank.u_rf`
     - fakeregfile_128x64
     - 5.15
     - 4.00
     - 9.15
   * - all 22 SRAMs
     -  
     -  
     -  
     - 180.39

Clocks and resets
-----------------

* `core_clk` (933 MHz) and `fabric_clk` (400 MHz) are asynchronous. In shift mode both carry the 100 MHz
  tester clock with `scan_en` and `scan_mode` at 1.
* `core_clk` enters on the south edge between the two streams, and `fabric_clk` on the west edge below the
  AHB-Lite pins. The port budgets count from the mean clock arrival at the port registers, which is given
  below for each corner.
* `core_rst_n` may be asserted at any time; it is synchronized inside. `fabric_rst_n` must be released on a
  `fabric_clk` edge, as AHB requires of HRESETn.
* Minimum reset lengths, with both clocks running: `core_rst_n` 16 `core_clk` and 4 `fabric_clk` cycles,
  `fabric_rst_n` 4 `fabric_clk` and 8 `core_clk` cycles. After a core reset, software commits the
  configuration again.

.. list-table:: Clock entry points (daf_top run S18: build/daf_top/final.def, sdc/daf_top_func.sdc, sdc/daf_top_shift.sdc, build/signoff/daf_top/report.json)
   :header-rows: 1

   * - clock
     - port
     - edge
     - position (um)
     - layer
     - period
     - mean arrival at the top's registers, SS / TT / FF (ps)
   * - `core_clk`
     - `core_clk`
     - south
     - (77.436, 0.000)
     - M5
     - 1,071.8 ps in func, 10,000.0 ps in shift
     - 606.0 / 451.7 / 366.4
   * - `fabric_clk`
     - `fabric_clk`
     - west
     - (0.000, 129.612)
     - M4
     - 2,500.0 ps in func, 10,000.0 ps in shift
     - 164.5 / 118.6 / 94.2

The partitions take `core_clk` at one pin each. The top's tree trims each partition clock pin so that the
partition's registers, at the pin's arrival plus the partition's own mean latency, are clocked near the top's
own register mean. The table gives the arrival at each pin in run S18 and the latency behind it from the
partitions' latency views (runs R29 and R30). In run S18 the partitions' registers are clocked from
47.5 ps ahead of the top's own (`u_lane2`) to 25.1 ps behind them (`u_lane1`).

.. list-table:: Partition clock pins at the top, func mode, SS: arrival from the `core_clk` port, the partition's own mean latency behind its pin, and their sum against the top's register mean of 606.0 ps (daf_top run S18: build/signoff/daf_top/layout/final.odb and parasitics/SS.spef with the sign-off's views and constraints; daf_lane run R29, daf_assoc run R30: build/LEVEL/final.def, build/LEVEL/views/LEVEL_slow.latency)
   :header-rows: 1

   * - instance
     - level
     - orientation
     - clock pin (um)
     - arrival early (ps)
     - arrival late (ps)
     - arrival mean (ps)
     - own latency (ps)
     - register mean (ps)
     - against the top (ps)
   * - `u_lane0`
     - daf_lane
     - N
     - (83.052, 222.096)
     - 299.7
     - 342.5
     - 321.1
     - 259.6
     - 580.7
     - -25.3
   * - `u_lane1`
     - daf_lane
     - N
     - (83.052, 311.856)
     - 347.9
     - 395.1
     - 371.5
     - 259.6
     - 631.1
     - +25.1
   * - `u_lane2`
     - daf_lane
     - FS
     - (240.636, 187.824)
     - 280.0
     - 317.8
     - 298.9
     - 259.6
     - 558.5
     - -47.5
   * - `u_lane3`
     - daf_lane
     - N
     - (240.636, 28.176)
     - 303.6
     - 345.3
     - 324.4
     - 259.6
     - 584.0
     - -22.0
   * - `u_assoc`
     - daf_assoc
     - N
     - (69.804, 89.136)
     - 242.6
     - 276.5
     - 259.5
     - 305.5
     - 565.0
     - -41.0

Scan
----

The engine has 13 scan chains. Each lane instance keeps its two chains and the association partition its
two, so ten chains run through the partitions and three through the top's own registers. Chain 12 holds the
top's `fabric_clk` registers, and no chain mixes the two clocks. At the 100 MHz tester clock the longest chain,
5,033 flops in the association partition, takes 50.33 us to load. `scan_en` and `scan_mode` are held at 1
throughout shift. In functional use both must be 0.

.. list-table:: Scan chains: 13 chains, the longest 5,033 flops, shifted at `core_clk` 10,000.0 ps, `fabric_clk` 10,000.0 ps with `scan_en` and `scan_mode` at 1 (daf_top run S18, daf_lane run R29, daf_assoc run R30: build/LEVEL/final_scan_chains.txt, build/signoff/daf_top/layout/final.v, sdc/daf_top_shift.sdc)
   :header-rows: 1

   * - scan in
     - scan out
     - clock
     - instance
     - level
     - flops
     - one load (us)
   * - `scan_in[0]`
     - `scan_out[0]`
     - `core_clk`
     - `u_lane0`
     - daf_lane
     - 1,135
     - 11.35
   * - `scan_in[1]`
     - `scan_out[1]`
     - `core_clk`
     - `u_lane0`
     - daf_lane
     - 1,136
     - 11.36
   * - `scan_in[2]`
     - `scan_out[2]`
     - `core_clk`
     - `u_lane1`
     - daf_lane
     - 1,135
     - 11.35
   * - `scan_in[3]`
     - `scan_out[3]`
     - `core_clk`
     - `u_lane1`
     - daf_lane
     - 1,136
     - 11.36
   * - `scan_in[4]`
     - `scan_out[4]`
     - `core_clk`
     - `u_lane2`
     - daf_lane
     - 1,135
     - 11.35
   * - `scan_in[5]`
     - `scan_out[5]`
     - `core_clk`
     - `u_lane2`
     - daf_lane
     - 1,136
     - 11.36
   * - `scan_in[6]`
     - `scan_out[6]`
     - `core_clk`
     - `u_lane3`
     - daf_lane
     - 1,135
     - 11.35
   * - `scan_in[7]`
     - `scan_out[7]`
     - `core_clk`
     - `u_lane3`
     - daf_lane
     - 1,136
     - 11.36
   * - `scan_in[8]`
     - `scan_out[8]`
     - `core_clk`
     - `u_assoc`
     - daf_assoc
     - 5,033
     - 50.33
   * - `scan_in[9]`
     - `scan_out[9]`
     - `core_clk`
     - `u_assoc`
     - daf_assoc
     - 5,033
     - 50.33
   * - `scan_in[10]`
     - `scan_out[10]`
     - `core_clk`
     - top
     - daf_top
     - 2,358
     - 23.58
   * - `scan_in[11]`
     - `scan_out[11]`
     - `core_clk`
     - top
     - daf_top
     - 2,358
     - 23.58
   * - `scan_in[12]`
     - `scan_out[12]`
     - `fabric_clk`
     - top
     - daf_top
     - 199
     - 1.99

Both modes hold `scan_en` by case analysis, so sign-off times no path from it. The tester changes it at a
clock edge, and every scan flop and clock gate must see the change a setup time before its own clock edge,
with the setup uncertainty as margin. The table gives the time that `scan_en` needs ahead of the tester's
next edge, the largest over the level's test enable pins. The engine's figure counts from the top's pins
through every partition instance. A partition's figure counts from its own `scan_en` and `core_clk` pins,
for an integrator who places the partition alone. `make scan-enable` measures them with
`scripts/scan_enable.tcl`.

The table below was measured on the sign-off outputs of the lane's run R29, the association's run R30 and
the top's run S18. In both partitions `scan_en` reaches its pins through one chain of buffers
(16 in the lane and 32 in the association), which sets most of the time.

.. list-table:: Time that `scan_en` needs ahead of the tester's next clock edge: its arrival at a test enable pin and the pin's setup time, less the clock's arrival at the register, plus the setup uncertainty, the largest over the level's pins at SS with 5% OCV and extracted parasitics (daf_top run S18, daf_lane run R29, daf_assoc run R30: build/signoff/LEVEL/layout/final.v and parasitics/SS.spef, sdc/LEVEL_shift.sdc, build/scan_enable/LEVEL.tsv)
   :header-rows: 1

   * - level
     - timed from
     - time needed (ps)
     - tester clock, period (ps)
     - worst test enable pin
     - `scan_en` edge
     - scan flops / clock gates
   * - daf_top
     - the top's pins, through every partition instance
     - 2,415.0
     - `core_clk`, 10,000.0
     - `u_assoc/u_scan.g_slot[1].g_lane[0].lane_record[63]/SE`
     - falling
     - 24,065 / 261
   * - daf_lane
     - the lane's own pins
     - 811.2
     - `core_clk`, 10,000.0
     - `u_fill.fill[91][1]/SE`
     - falling
     - 2,271 / 21
   * - daf_assoc
     - the association's own pins
     - 1,892.7
     - `core_clk`, 10,000.0
     - `u_scan.g_slot[1].g_lane[0].lane_record[63]/SE`
     - falling
     - 10,066 / 106

Port budgets
------------

The budgets of the top's own ports are the specification's: `det_` and `mrg_` inputs 590 ps and outputs
536 ps of the core period, and `ahb_` 1.125 ns of the fabric period, each counted from the mean clock arrival at
the port registers. `core_rst_n` is bounded to one core period instead of being timed against an edge. In
shift mode every port keeps 40% of the 10 ns tester cycle on each side, so that a path from an input to an
output (the core reset clearing `mrg_valid` and `det_ready`) fits in one cycle.

.. list-table:: Budgets of the top's ports: delay outside the engine, -max / -min in ps (daf_top run S18: sdc/daf_top_func.sdc, sdc/daf_top_shift.sdc)
   :header-rows: 1

   * - interface
     - ports
     - direction
     - func
     - func exceptions
     - shift
     - shift exceptions
   * - core
     - `core_rst_n`
     - input
     - 0.0 / 0.0 from the `core_clk` register mean
     - paths at most 1,071.8 ps, clock latency ignored; hold checks cut
     - 4,000.0 / 0.0 from the `core_clk` register mean
     - paths at most 10,000.0 ps, clock latency ignored; hold checks cut
   * - fabric
     - `fabric_rst_n`
     - input
     - 1,125.0 / 0.0 from the `fabric_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `fabric_clk` register mean
     -  
   * - detections in
     - `det_first`, `det_last`, `det_valid`, `det_data[127:0]`
     - input
     - 590.0 / 0.0 from the `core_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `core_clk` register mean
     -  
   * - detections in
     - `det_ready`
     - output
     - 536.0 / 0.0 from the `core_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `core_clk` register mean
     -  
   * - merged out
     - `mrg_first`, `mrg_last`, `mrg_valid`, `mrg_data[127:0]`, `mrg_kind[3:0]`
     - output
     - 536.0 / 0.0 from the `core_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `core_clk` register mean
     -  
   * - merged out
     - `mrg_ready`
     - input
     - 590.0 / 0.0 from the `core_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `core_clk` register mean
     -  
   * - AHB-Lite
     - `ahb_hready`, `ahb_hsel`, `ahb_hwrite`, `ahb_haddr[11:0]`, `ahb_hburst[2:0]`, `ahb_hprot[3:0]`, `ahb_hsize[2:0]`, `ahb_htrans[1:0]`, `ahb_hwdata[31:0]`
     - input
     - 1,125.0 / 0.0 from the `fabric_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `fabric_clk` register mean
     -  
   * - AHB-Lite
     - `ahb_hreadyout`, `ahb_hresp`, `ahb_irq`, `ahb_hrdata[31:0]`
     - output
     - 1,125.0 / 0.0 from the `fabric_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `fabric_clk` register mean
     -  
   * - test
     - `scan_en`
     - input
     - 300.0 / 0.0 from the `core_clk` register mean
     - held at 0
     - none
     - held at 1
   * - test
     - `scan_in[11:0]`
     - input
     - 300.0 / 0.0 from the `core_clk` register mean
     - setup checks cut
     - 4,000.0 / 0.0 from the `core_clk` register mean
     -  
   * - test
     - `scan_in[12]`
     - input
     - 300.0 / 0.0 from the `fabric_clk` register mean
     - setup checks cut
     - 4,000.0 / 0.0 from the `fabric_clk` register mean
     -  
   * - test
     - `scan_mode`
     -  
     - none
     - held at 0
     - none
     - held at 1
   * - test
     - `scan_out[11:0]`
     - output
     - 300.0 / 0.0 from the `core_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `core_clk` register mean
     -  
   * - test
     - `scan_out[12]`
     - output
     - 300.0 / 0.0 from the `fabric_clk` register mean
     -  
     - 4,000.0 / 0.0 from the `fabric_clk` register mean
     -  

Streams
-------

* The NoC bridge marks each sub-frame's header with `det_first` and its last beat with `det_last`, and keeps a
  beat valid until it is taken, also through a core reset of the engine.
* The consumer drops an unfinished merged list when it sees `mrg_first`. The order of records within a list
  is free.

Partitions
----------

The lane is hardened once and placed four times (`u_lane0` and `u_lane1` in R0 in the north-west quadrant,
`u_lane2` in MX and `u_lane3` in R0 in the south-east one), under one constraint set. Against the mean clock
arrival at the partition's registers, every lane input has 750 ps of the 1,071.8 ps period outside the
partition, and the candidate and overflow outputs 800 ps, changing no sooner than 20 ps after that arrival.
The association's candidate inputs arrive within 470 ps and no sooner than 20 ps, and its other ports have
750 ps outside. The port budget table gives the figures these rest on. Both partitions end their grid in M6 straps, which the top joins with M7 straps.

The single lane constraint set is the two files `sdc/daf_lane_func.sdc` (functional mode) and
`sdc/daf_lane_shift.sdc` (scan shift). Between them they hold the lane's clock (`core_clk`, 1,071.8 ps in
func and 10,000 ps in shift), its uncertainty (32 ps setup, 8 ps hold), its derates and every port budget.
The lane was built and signed off once with these files, and the same files and the same hardened lane
serve all four instances in both orientations. Flat timing of the latest run (F11: the whole hierarchy,
each instance linked to the lane's netlist and parasitics) gives each instance's worst slack, in ps,
setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - own paths, func
     - own paths, shift
     - ports in
     - ports out
   * - `u_lane0`
     - R0
     - +40.2 / +9.4
     - +4,747.5 / +9.4
     - +63.4 / +133.4
     - +169.5 / +33.9
   * - `u_lane1`
     - R0
     - +40.3 / +9.4
     - +4,737.3 / +9.4
     - +66.4 / +113.3
     - +18.9 / +114.2
   * - `u_lane2`
     - MX
     - +40.2 / +9.4
     - +4,745.6 / +9.4
     - +75.8 / +203.3
     - +43.7 / +62.7
   * - `u_lane3`
     - R0
     - +40.2 / +9.4
     - +4,748.6 / +9.4
     - +67.9 / +100.5
     - +160.3 / +71.7

The port columns are for the functional mode; the budget table in the port budget notes gives them by port
group.

Measured figures
----------------

The latest runs (lane R29, association R30, top S18 on its routed database after the closing ECO rounds,
G39 and G40) gave the figures below, with drops at SS. The lane and the association end SIGNOFF PASS. The top's
sign-off passes every check but one: 498 of the partitions' pins have slews over the 0.32 ns limit at SS on
the top's unrepeated wires (the open item in the README), so the engine is not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - association
     - top
   * - static drop at SS, VDD / VSS
     - 0.56% / 0.55%
     - 0.59% / 0.61%
     - 2.02% / 1.85%, summed with a partition's own 2.58% at most
   * - mean clock latency behind the clock pin, SS
     - 259.6 ps
     - 305.5 ps
     - 606.0 ps from `core_clk` to the registers
   * - port skew, SS (limit 53.6 ps)
     - 25.1 ps
     - 38.4 ps
     - 30.3 ps
   * - placed cells
     - 25,611
     - 46,484
     - 29,553 of its own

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
scan chains, the time `scan_en` needs, clock entry points and partition clock pin latencies from the latest
build (`scripts/integration_tables.py`). The `scan_en` table needs `make scan-enable` on the same sign-off
outputs first.

The abstract states the L. Its obstructions cover the L only, and an OVERLAP polygon in its OBS gives the
outline. A tool that reads it needs a layer named `OVERLAP` of type OVERLAP in its technology LEF. The
kit's technology LEF has none, so OpenROAD given that file warns once and skips the polygon.

`make check-notch` checks the final layout and DEF for anything of the engine in the notch: every shape of
the layout on every layer, and the DEF's pins, cells, wires, supply straps and fill. The notch is the
north-east quarter of the die's bounding box, taken from the DEF.
