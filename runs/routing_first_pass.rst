Partitions to GDS, and the top's first global route
===================================================

Both partitions were taken from placement through the tree, global and detailed routing, fill,
extraction and stream, and through the full `signoff run`. The top's global route did not converge.

Lane (R1 to R3)
---------------

The lane's first detailed route (R1, commit 68c1763's flow with the slew margin added after it) ended
clean in 34 minutes at five threads, 14 GB at its peak. Its first sign-off run then failed four
checks:

.. code-block:: text

   FAIL  parasitics  372 of 25724 loaded nets have no or partial parasitics: cand_data[8], cand_data[32], ...
   ERROR power       the parasitics do not fit the layout (pin cand_data[46]:10 not found)
   FAIL  electrical  slew/func/SS: 21 pins over; worst _23496_/A 0.3413 ns (at most 0.32)
   FAIL  gatesim     synth/test=workload: fails from seed1, seed2, ones:
                     daf_top.sv:694: Assertion failed in daf_tb.dut.query_latency

- Synthesis names each output register after its port (`cand_data[46]`). In the extracted SPEF a node
  of the port's net, `cand_data[46]:10`, then reads as pin `10` of the register, and the reader drops
  the net's resistors. The final stage renames such registers (`cand_data_reg[46]`, 372 in the lane)
  and rewrites the chain list to match.
- The slew came from one net that the global route's repair had left at the limit. Global routing now
  repairs with 10% slew and capacitance margins, and an ECO stage repairs what is left on the routed
  database, from its own extraction (R2 rerouted with the margins; the ECO then found nothing to do).
- The assertions fired at the first clock edge, with every flop at its power-up value, before the
  bench's reset had passed each level's reset register. They now wait four edges after power-up as
  well. Every bench run passes with random and all-ones start states, and the synthesized netlists of
  all three levels are unchanged.

The second sign-off run (R3) passes every check but `record`, which had no recorded row yet. A third run
with `--record` (R5) wrote the lane's figures to `runs/signoff.csv` and ends SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure (R3, R5)
     - lane
   * - setup slack, func, SS
     - +10.4 ps
   * - hold slack, FF
     - +7.7 ps
   * - clock latency, skew, slew
     - 260 ps, 43 ps, 33 ps
   * - power, workload (SRAMs 30.6 mW, typical view only, so an estimate)
     - 35.8 mW
   * - static IR drop
     - 0.45% (limit 0.75%)
   * - placed cells, utilization
     - 25,465, 56.1%
   * - wire length
     - 140,077 um (M2 36.5k, M3 51.3k, M4 33.3k, M5 6.4k, M6 12.6k)

Association partition (R4)
--------------------------

The global route had no overflow, but its repair left the candidate pins' paths far worse: hold
buffers had been added behind the inputs, whose budget gives them a minimum delay of zero, and a
`BUFx2` input buffer drove four slot registers across the block (336 ps of slew, -290 ps of setup).
The detailed route took 98 minutes and ended clean. The ECO's detailed route then stopped with
`DRT-1231` (no access point on the scan-enable pins of untouched nets), so the partition ships its
routed database without the ECO. At the final stage, setup is -323.0 ps (TNS -33,206 ps) and hold
-62.7 ps, both on the candidate pins' paths and the clock gates that they enable (see the record of the
clock trees). These go to the port budget and, for the slot gates, to the RTL.

A second sign-off run with `--record` (R6) wrote the partition's figures to `runs/signoff.csv`. With the
allow entry for lanes 1 to 3's unread tag and id, structure passes; slack (setup -335.4 ps at SS, hold
-49.7 ps), electrical (240 pins over the slew limit), clocks (port-register skew up to 86 ps, one latch clock
pin at 63.6 ps of slew) and ir (1.06%) fail and stand in `signoff/pending`. That run started before the
pending list was written, so it printed FAIL rather than OPEN.

Top (G1)
--------

The top was placed on the routed lane views and on the association's views from its routed database
before the ECO stage (held with `make -o`, since the association's final stage was still running).
Its tree gave -109.0 ps of setup and -68.6 ps of hold. Global routing did not converge: after the
first pass it ran the overflow iterations for over 20 minutes, on NDR clock nets of the overflow
banks among others, and was stopped.

.. code-block:: text

   M2   Horizontal   1447596   875018   39.55%
   M6   Horizontal   1051578   709992   32.48%
   M7   Vertical      992469   669744   32.52%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_overflow.g_bank\[0\].g_entry\[5\].entry_clk

A second global route of the same database, with five overflow iterations and congestion allowed, ran
17 minutes and left 71,266 overflow:

.. code-block:: text

   M2     875018   128489   14.68%    3 /  1 /   110
   M3    1343923   253008   18.83%    0 /  4 / 27765
   M4    1014551   168705   16.63%    4 /  1 /   755
   M5    1030327   186528   18.10%    1 / 13 / 21618
   M6     709992   161105   22.69%   16 /  1 / 17685
   M7     669744    52464    7.83%    0 /  5 /  3333
   Total 5643555   950299   16.84%   24 / 25 / 71266

Of the 10,423 congested grid cells in the report, 10,084 have no capacity at all, and 10,000 are vertical.
They lie over the partitions, worst in a band at y = 240 to 288 um across the two north-west lanes, and
their nets are mostly the lanes' candidate outputs (`cand_data`, `cand_lid`). The partitions' abstracts
block M1 to M6 over their whole area, and the top's only signal layer above them is M7, so the vertical
legs that reach the lanes' pins and cross the lanes are routed through cells with no capacity. The top's
overall use is 17%, so this is the abstracts and the pin access, not a shortage of tracks. The warnings
`Pin core_clk is outside die area` and `Pin fabric_clk is outside die area` also need a look in the top's
pin placement.

Not done: the top's routing, GDS and sign-off run, and so the flat timing and the port rebudget. The next
step is to give the lane abstracts their pins' access (the blockage pulled back from the pin edge, or the
pins on M7) and route the candidate bus in the strips and channels that the floorplan set aside for it.

Project checks of the final netlists
------------------------------------

`make LEVEL=daf_lane scan-shift-final check-final` and the same for the association partition pass: every
chain shifts through the final netlist (2 of 2 in each, through the lockup latches, hold buffers and renamed
output registers), and the floorplan, chain, layer and SLVT checks pass on the routed databases (lane 17.9%
SLVT, association 12.8%; utilization after routing 56.1% and 60.9%, fill aside). The routed-wire walk of
the layer check was seen to fail once, on the lane with M5 given as its top layer (492 nets above it), by
hand and not as a make target. The four-state reset check still runs on the RTL only.
