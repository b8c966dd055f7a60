Clock trees of the partitions
=============================

The first tree of the association partition ran out of hold buffers. The tree stage repaired setup
and then hold at the slow and fast corners, with the functional constraints, and then hold again with
the test ports free, so that shift paths get their buffers too.

First run (C1)
--------------

.. code-block:: text

   [INFO RSZ-0046] Found 9612 endpoints with hold violations.
       0 |       0 |       0 |  +0.0% | -88.318 | -158320.250 | u_scan.g_slot[0].stored_record[579]/SI
   final |       0 |    8439 |  +7.6% | -58.997 |  -18213.787 | u_scan.g_slot[0].stored_record[579]/SI
   [ERROR RSZ-0060] Max buffer count reached.

Two causes showed in the paths at the fast corner.

- The SRAM clock pins leave the clock net while the tree is built and are hung on the nearest leaf
  buffer afterwards. The nearest leaf was any leaf, gated ones included, so the regfile of price bank 3
  was clocked by a branch of the slot gate `u_scan.g_slot[0]`, at 405 ps against 88 ps for bank 2.
  Besides the timing, that is a functional fault: the bank would only see edges while slot 0 loads.
  The lane had the same fault on way 0's SRAM (hung on `u_fill.gated_clk`).
- The chains were cut by location only, so neighbours in a chain sit under different clock gates.
  The four candidate slots of `u_scan` are interleaved in the floorplan, and a hop from
  `g_slot[1].stored_record[779]` (clock at 176 ps) to `g_slot[0].stored_record[579]` (242 ps)
  missed hold by 45 ps with no logic between the flops to size.

Fixes
-----

- An SRAM is hung only on a leaf of its own clock net's register tree (`clkbuf_leaf_*_core_clk`).
- Before the tree is built, each clock's scan flops are ordered by the net at their clock pin, gate by
  gate from west to east and up and down 4.32 um columns inside a gate, and cut again into the same
  chains. Where a chain passes from one gate's branch to another's, a lockup latch (`DLLx1`, open
  while its launching clock is low) holds the bit for half a cycle: 21 in the lane, 90 in the
  association partition. The reordered lists are `6_scan_chains.txt` of each level.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - hold endpoints before repair
     - hold buffers
     - hold after repair ps
     - setup after repair ps
   * - `daf_lane`
     - C1
     - 528
     - 1,036
     - +10.0
     - +24.4 (before the shift round)
   * - `daf_lane`
     - C2
     - 336
     - 513
     - +3.5
     - +3.1
   * - `daf_assoc`
     - C1
     - 9,612
     - 8,439, limit reached
     - -59.0
     - -97.6
   * - `daf_assoc`
     - C2
     - 4,251
     - 4,430
     - +9.4
     - -118.7

What is left
------------

The association partition's worst setup paths run from its candidate pins into clock gate enables.
The four candidate slots double as the input registers, and their gates open on `cand0_valid`. The
input budget puts the pin's data at 750 ps after the mean register clock (347 ps), while the gate
itself is clocked at 117 ps, early enough to drive a branch of 1,184 flops:

.. code-block:: text

   Startpoint: cand0_valid (input port clocked by core_clk)
   Endpoint: u_scan.g_slot[0].u_gate_slot.u_icg (rising clock gating-check end-point clocked by core_clk)
     347.4 ^ scan_lockup_53/CLK (reference pin of the input delay)
    1097.4 ^ input external delay
    1202.2 ^ u_scan.g_slot[0].u_gate_slot.u_icg/ENA
    1189.3 ^ u_scan.g_slot[0].u_gate_slot.u_icg/CLK
    -73.9      library setup time
    -118.7     slack (VIOLATED)

`lng_ready` into `u_scan.u_long.u_gate_spare` is the same kind of path (-88.5 ps). These go to the port
budget, which is set again from the flat timing.
