Top global route over the partitions
====================================

The top's first global route (G1) ended with 71,266 overflow, nearly all of it in grid cells over the
partitions with no capacity left. The partitions' abstracts obstruct M1 to M6 and the top routes signals up
to M7, so M7 should have stayed free over them.

Cause (G2)
----------

We routed only the nets between partition pins (1,755 nets, the top's own cells taken out) on the same
floorplan, grid and layer adjustments. The router never used M7 over a lane:

.. list-table::
   :header-rows: 1

   * - signal layers given to the global router
     - overflow, first pass
     - M7 guides over `u_lane0`
   * - M2 to M7
     - 72,758
     - 0
   * - M2 to M8
     - 6,277
     - 372
   * - M2 to M8, M8 adjusted to no tracks
     - 18,739 (0 after 50 iterations, 10 s)
     - 317

The global router takes a layer over a block as blocked when the block obstructs the layer below and the
layer itself is the top routing layer, since such a layer has no room to change tracks. Over a partition
that is M7. The tree and the routing stages now give the global router M8 as a guard layer with all of its
tracks taken away (`GRT_GUARD_LAYER` in the top's config, `flow/common/routing_layers.tcl`), so M7 counts
over the partitions and no guide can land on M8. The detailed router keeps the block's own layers, M2 to
M7.

The whole top with the guard, on G1's tree database, still had 21,102 overflow after the first pass and
three iterations (5 min 24 s at four threads):

.. code-block:: text

   M5             1030327        151215           14.68%             0 / 10 / 5545
   M6              709992        143986           20.28%            11 /  0 / 12963
   M7             1119671        139375           12.45%             0 /  5 / 1423
   Total          6093482        897968           14.74%            16 / 18 / 21102

It lay at the lanes' and the association's pin edges and in the channels that the candidate buses cross,
where the placer had put the top's own logic (the dispatch registers at the lanes' request pins, the
overflow banks), and around the overflow banks' gated clock roots, whose double-spaced rules the router
dropped one by one.

Channels kept free (G3)
-----------------------

Soft placement blockages now cover the two channels north of the association, the channel east of it, and
the strips along the notch and the south edge (`flow/daf_top/partitions.tcl`). The global placer keeps out
of them; legalization and repair can still place cells there. On that placement and the tree of run C4 the
global route came close but did not finish. Its reports every ten iterations gave 151, 36, 35, 66 and 39
overflowing grid cells, most of them over the east end of `u_lane0` (x 140 to 150 um, y 240 to 270 um), and
after 45 minutes it was stopped.

Blocking the strip between the east staging SRAM and the association as well moved the overflow banks away
from the lanes' overflow pins, and the placed setup fell from +37.8 to -422.2 ps (run P9). That blockage
was taken out again.

Interleaved buses (G4, G5)
--------------------------

The global router that `global_route -use_cugr` selects takes nine seconds on the top, so it served as a
probe. On C4's database it left 3,537 wire overflow, worst on M4 in the channel under `u_lane0` at
x = 98 um. There both candidate buses from the north ran sideways: the association took lane 0's bus on the
west half of its north edge and lane 1's on the east half, so each bus closed up from the lane's 126 um to
60 um inside the 12 um channel. The association's floorplan now interleaves the two buses bit by bit along
the whole edge (run R9), and each bit drops straight from its lanes. The top took the new pins from an
abstract of the association's power-grid database. On that floorplan (tree C7) the probe left 1,242
overflow, worst at the south edge under the west staging SRAM.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - global route
     - overflow
   * - G1
     - first
     - stock layers, 5 iterations
     - 71,266
   * - G2
     - first
     - M8 guard, 3 iterations
     - 21,102
   * - G3
     - channels blocked
     - M8 guard, 50 iterations, stopped
     - 39 grid cells
   * - G4
     - channels blocked
     - probe
     - 3,537
   * - G5
     - buses interleaved
     - probe
     - 1,242
   * - G6
     - buses interleaved
     - M8 guard, full stage with repair
     - 0

Converged route (G6)
--------------------

On the tree of run C7 the stage's own global route converged with no overflow, and its repairs kept it
there (20 minutes at six threads):

.. code-block:: text

   M6              708973        102225           14.42%             0 /  0 /  0
   M7             1119035         97894            8.75%             0 /  0 /  0
   Total          6086627        948602           15.59%             0 /  0 /  0

After the repairs setup is -56.2 ps and hold -3.9 ps. The three failing setup endpoints are clock gate
enables behind input ports, `det_valid` into the input gates and `mrg_ready` into the frame's status gate,
whose gates are clocked well ahead of the registers that the ports' budgets count from.

Detailed route and ECO (G7)
---------------------------

The detailed route of G6's database ended clean in 44 minutes at eight threads (9,595 violations after the
first pass, 0 at the end, 18.7 GB at its peak). The ECO stage, on the routed database's own extraction,
found 48 slew misses and 43 hold misses (139 with the test ports free), added 70 buffers and resized 2 cells.
Its reroute of their nets then ran the detailed router over the whole top again and stopped in its third
pass, as on the association's first ECO:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1446.
   [INFO DRT-0199]   Number of violations = 395.
   Error: eco.tcl, 74 DRT-1231

So the top has a clean routed database (`8_route.odb`) but no final database, GDS or sign-off run, and the
flat timing has not run on real data. Not done: the ECO with the untouched nets' wires kept (or the failing
pins' nets destroyed too), the final stage, the top's sign-off run and the flat timing before and after the
rebudget.
