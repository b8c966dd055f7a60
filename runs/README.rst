Runs
====

Each row is one run that decided something. Commits name the RTL and flow the run used. Setup is at the
slow corner (SS, 0.63 V, 100 C) and hold at the slow corner before the clock tree and at the fast corner
from the tree on, with 5% OCV, 10% on the typical-only SRAM views, 32 ps setup and 8 ps hold uncertainty.
Before the tree the clocks are ideal, so those figures are estimates. Overflow is global-route overflow and
DRC the router's count. Area is the standard-cell area. R1 and R3 give the lane's sign-off figures; the
other routed figures are the flow's own timing of the final database.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um^2
     - record
   * - P1
     - `daf_lane`
     - 5c0e00f
     - placement
     - -42.7
     - -2,292
     - +11.8
     -
     -
     - 2,993
     - `lane_first_placement.rst`
   * - P2
     - `daf_assoc`
     - after 14249c4
     - placement
     - -336.5
     -
     -
     -
     -
     -
     - `assoc_placement.rst`
   * - P3
     - `daf_assoc`
     - 965c56a
     - placement
     - +0.6
     - 0
     - +11.8
     -
     -
     - 6,097
     - `assoc_placement.rst`
   * - P4
     - `daf_top`
     - 6afc16c
     - placement (temporary partition outlines)
     - +9.3
     - 0
     - +13.5
     -
     -
     -
     - `top_first_placement.rst`
   * - B1
     - `daf_top`
     - 41a0f8b
     - bench, workload run
     - frame 5,123 cycles
     -
     -
     -
     -
     -
     - `workload_frame.rst`
   * - B2
     - `daf_top`
     - 320c25e
     - bench, workload run
     - frame 3,925 cycles
     -
     -
     -
     -
     -
     - `workload_frame.rst`
   * - P5
     - `daf_lane`
     - 35830d0
     - placement, with a buffer tree on `scan_en`
     - -46.9
     -
     -
     -
     -
     -
     - `top_on_partition_views.rst`
   * - P6
     - `daf_assoc`
     - aacf0d1
     - placement
     - +22.5
     - 0
     - +11.8
     -
     -
     -
     - `assoc_placement.rst`
   * - P7
     - `daf_top`
     - 35830d0
     - placement on the partitions' placed views
     - -10.9
     - -60.8
     - +14.1
     -
     -
     - 3,759
     - `top_on_partition_views.rst`
   * - P8
     - `daf_top`
     - 2f5af65
     - placement on the partitions' placed views
     - +30.1
     - 0
     - +13.8
     -
     -
     - 3,745
     - `top_on_partition_views.rst`
   * - C1
     - `daf_assoc`
     - 68c1763 (before the reorder)
     - tree
     - -97.6
     - 
     - -59.0
     - 
     - 
     - 
     - `clock_trees.rst`
   * - C2
     - `daf_assoc`
     - 68c1763
     - tree
     - -118.7
     - -1,250
     - +9.4
     - 
     - 
     - 7,238
     - `clock_trees.rst`
   * - R1
     - `daf_lane`
     - 68c1763
     - sign-off (first)
     - +10.4
     - 0
     - +7.7
     - 0
     - 0
     - 3,222
     - `routing_first_pass.rst`
   * - R3
     - `daf_lane`
     - bdbbab8
     - sign-off: all but record pass
     - +10.4
     - 0
     - +7.7
     - 0
     - 0
     - 3,222
     - `routing_first_pass.rst`
   * - R4
     - `daf_assoc`
     - bdbbab8
     - sign-off: setup, hold open
     - -323.0
     - -33,206
     - -62.7
     - 0
     - 0
     - 7,332
     - `routing_first_pass.rst`
   * - G1
     - `daf_top`
     - bdbbab8
     - tree; global route stopped
     - -109.0
     - -1,850
     - -68.6
     - not converged
     - 
     - 4,287
     - `routing_first_pass.rst`
   * - L1
     - `daf_top`
     - aedaa2b
     - latency check, 6 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - `workload_frame.rst`
   * - R5
     - `daf_lane`
     - 5c060ce
     - SIGNOFF PASS, figures recorded
     - +10.4
     - 0
     - +7.7
     - 0
     - 0
     - 3,222
     - `routing_first_pass.rst`
   * - R6
     - `daf_assoc`
     - b64fa72
     - sign-off with figures recorded: ir, slack, clocks, electrical fail
     - -335.4
     -
     - -49.7
     - 0
     - 0
     - 7,332
     - `routing_first_pass.rst`
   * - T1
     - `daf_lane`, `daf_assoc`
     - f742201
     - port slack against the first budget (R5, R6 sign-off data)
     - 
     - 
     - 
     - 
     - 
     - 
     - port budget table
   * - T2
     - `daf_top`
     - f742201
     - wire transit between partitions on G1's tree
     - 
     - 
     - 
     - 
     - 
     - 
     - port budget table
   * - G2
     - `daf_top`
     - 7786b15
     - global route with the M8 guard on G1's tree, 3 iterations, stopped
     - 
     - 
     - 
     - 21,102
     - 
     - 
     - `top_routing.rst`
   * - C4
     - `daf_top`
     - 760201c
     - tree with partition and SRAM clock pins trimmed, channels blocked
     - -39.0
     - -85
     - +7.4
     - 
     - 
     - 4,280
     - `top_routing.rst`
   * - G3
     - `daf_top`
     - 760201c
     - global route on C4, stopped after 50 iterations
     - 
     - 
     - 
     - 39 grid cells
     - 
     - 
     - `top_routing.rst`
   * - P9
     - `daf_top`
     - 760201c plus the strip blockage
     - placement, strip under the association blocked (taken out)
     - -422.2
     - -150,681
     - +1.1
     - 
     - 
     - 3,921
     - `top_routing.rst`
   * - G4
     - `daf_top`
     - 760201c
     - global route probe on C4
     - 
     - 
     - 
     - 3,537
     - 
     - 
     - `top_routing.rst`
   * - R7
     - `daf_lane`
     - 51af3dc
     - SIGNOFF PASS on the new budget
     - +2.2
     - 0
     - +9.1
     - 0
     - 0
     - 3,255
     - `partitions_second_pass.rst`
   * - R8
     - `daf_assoc`
     - 7ff1b87
     - global route failed, 286 overflow
     - -78.6 (tree)
     - -192
     - +10.0
     - 286
     - 
     - 7,154
     - `partitions_second_pass.rst`
   * - R9
     - `daf_assoc`
     - 14c79f7
     - global route failed, 431 overflow
     - -81.4 (tree)
     - -310
     - +9.8
     - 431
     - 
     - 7,165
     - `partitions_second_pass.rst`
   * - C7
     - `daf_top`
     - 14c79f7
     - tree on the interleaved association pins
     - -33.0
     - -90
     - +8.9
     - 
     - 
     - 4,231
     - `top_routing.rst`
   * - G5
     - `daf_top`
     - 14c79f7
     - global route probe on C7
     - 
     - 
     - 
     - 1,242
     - 
     - 
     - `top_routing.rst`
   * - G6
     - `daf_top`
     - 14c79f7
     - global route and repair on C7
     - -56.2
     - -103
     - -3.9
     - 0
     - 
     - 4,367
     - `top_routing.rst`
   * - T3
     - `daf_top`
     - 14c79f7
     - wire transit and ready-input arrival on G6
     - 
     - 
     - 
     - 
     - 
     - 
     - port budget table
   * - G7
     - `daf_top`
     - 14c79f7
     - detailed route clean; ECO reroute stopped, DRT-1231
     - 
     - 
     - 
     - 
     - 0 (route)
     - 
     - `top_routing.rst`
   * - R10
     - `daf_assoc`
     - 83a0e90
     - routed to GDS, lane-gated slots
     - -41.1
     - -98
     - -5.4
     - 0
     - 0
     - 7,184
     - `partitions_second_pass.rst`
   * - R11
     - `daf_assoc`
     - 91927cc
     - sign-off of R10: SIGNOFF OPEN (ir, clocks), figures recorded
     - +5.6
     - 0
     - +2.2
     - 0
     - 0
     - 7,184
     - `partitions_second_pass.rst`
   * - G8
     - `daf_top`
     - 0c9a425 (ECO_REROUTE = all)
     - ECO on G7 with every wire rerouted: clean
     - 
     - 
     - 
     - 
     - 0
     - 
     - `top_second_pass.rst`
   * - S1
     - `daf_top`
     - 23b57b5 (G7, no ECO)
     - final, GDS and sign-off without drc, lvs and function: SIGNOFF FAIL
     - -24.0 (flow), -34.2 (sign-off)
     - -27.5 (flow)
     - -13.9
     - 
     - 
     - 4,367
     - `top_second_pass.rst`
   * - I1
     - `daf_top`
     - on S1's database
     - static drop of rebuilt grids in sign-off's IR script
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_second_pass.rst`
   * - F1
     - all
     - S1's top, lane R5, association R6
     - flat timing, first budget
     - -90.8 (top), -73.4 (association)
     - 
     - -22.5
     - 
     - 
     - 
     - `top_second_pass.rst`
   * - F2
     - all
     - S1's top, lane R7, association R11
     - flat timing, budget now
     - -82.5 (top), +8.4 (association)
     - 
     - -13.9
     - 
     - 
     - 
     - `top_second_pass.rst`
   * - G9
     - `daf_top`
     - 0c9a425
     - second floorplan, M7 straps 0.544 um at 5.4 um: global route stopped with 20 cells over
     - -18.9 (tree)
     - 
     - +9.7 (tree)
     - 20 (iteration 80: 14)
     - 
     - 
     - `top_second_pass.rst`
   * - G10
     - `daf_top`
     - 933c20b
     - second floorplan, M7 straps 0.288 um: global route converged
     - -45.3
     - -134.5
     - +9.7
     - 0
     - 
     - 4,274
     - `top_second_pass.rst`
   * - S2
     - `daf_top`
     - 0c9a425 (G10, no ECO)
     - sign-off without drc, lvs and function: SIGNOFF FAIL
     - -31.2
     - 
     - -0.4
     - 
     - 
     - 4,274
     - `top_second_pass.rst`
   * - S3
     - `daf_top`
     - 933c20b (G10 with ECO)
     - routed to GDS, full sign-off: SIGNOFF FAIL (the top's pending rows were written during the run)
     - -34.5
     - 
     - +1.1
     - 0
     - 0
     - 4,279
     - `top_second_pass.rst`
   * - F3
     - all
     - S3's top, lane R7, association R11
     - flat timing of the final top
     - -69.4 (top), -39.4 (`u_lane2`)
     - 
     - -20.0 (association)
     - 
     - 
     - 
     - `top_second_pass.rst`
   * - S4
     - `daf_top`
     - ceb4cce (S3's database)
     - full sign-off again with the top's rows in `signoff/pending`: SIGNOFF OPEN (ir, slack, clocks, electrical, levels)
     - -34.5
     - 
     - +1.1
     - 0
     - 0
     - 4,279
     - `top_second_pass.rst`
   * - R12
     - `daf_lane`
     - 8dae933
     - SIGNOFF PASS (lockup latches beside their flops, views with wires)
     - +22.0
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - R13
     - `daf_assoc`
     - 8dae933
     - sign-off: setup -4.0 ps at SS on two slot gates' enables (no ECO)
     - -4.0
     - 
     - 
     - 0
     - 0
     - 
     - `closure.rst`
   * - R14
     - `daf_assoc`
     - dfc1cf8
     - sign-off: setup -5.8 ps at SS on the same enables after the ECO's setup repair
     - -5.8
     - 
     - 
     - 0
     - 0
     - 
     - `closure.rst`
   * - R15
     - `daf_assoc`
     - 712aed4
     - SIGNOFF FAIL: setup -1.1 ps into price bank 3's address, port skew 70.1 ps; IR, latch slew, DRC, LVS pass
     - -1.1
     - 
     - 
     - 0
     - 0
     - 
     - `closure.rst`
   * - I2
     - `daf_top`
     - f217e0f (S3's database)
     - static IR with the partitions' grid halo at 1.56, 0.5 and 0.3 um
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - G11a
     - `daf_top`
     - 8dae933
     - global route stopped: overflow at the association's east edge and u_lane3's west edge (pin slew limit, 0.3 um halo on every side)
     - 
     - 
     - 
     - 18
     - 
     - 
     - `closure.rst`
   * - G11b
     - `daf_top`
     - f217e0f
     - global route stopped: overflow at the same corner (pin slew limit, 0.3 um halo on the south side)
     - 
     - 
     - 
     - 35
     - 
     - 
     - `closure.rst`
   * - G11c
     - `daf_top`
     - 967a270
     - global route stopped: overflow at the association's south-east corner (no pin slew limit)
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - G11d
     - `daf_top`
     - 27e7fc2
     - global route failed with congestion (GRT-0116); 1,202 cells south of the association after the tree, S3 711
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - R16
     - `daf_lane`
     - b4a668e
     - from an empty build folder, 6 threads: SIGNOFF PASS
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `closure.rst`
   * - R17
     - `daf_assoc`
     - b4a668e
     - from an empty build folder, 4 threads: SIGNOFF PASS (port clock balancing of late branches, ECO setup margin 25 ps)
     - +8.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,198
     - `closure.rst`
   * - G12
     - `daf_top`
     - b4a668e
     - global route stopped at iteration 30: 4, 58, 46 overflowing cells over u_lane0's east end
     - 
     - 
     - 
     - 46
     - 
     - 
     - `closure.rst`
   * - G13
     - `daf_top`
     - e821228 (G12's tree)
     - global route converged with M7 at 90% of its tracks; routed with 0 violations
     - -52.3 (groute)
     - -104
     - +1.4
     - 0
     - 0
     - 4,213
     - `closure.rst`
   * - S5
     - `daf_top`
     - e821228 (G13 with ECO)
     - sign-off at 12 threads: SIGNOFF FAIL (setup, hold, clock slew, data slew, crossings; the IR row no longer needed)
     - -55.1
     - -219
     - -0.3
     - 0
     - 0
     - 4,230
     - `closure.rst`
   * - F4
     - all
     - S5's top, lane R16, association R17
     - flat timing in func and shift at SS and FF: partitions and boundaries clean but the association's status counts
     - -21.6 (top)
     - 
     - -19.0 (top, SS), -8.9 (FF)
     - 
     - 
     - 
     - `closure.rst`
   * - S6
     - `daf_top`
     - 9577daf (S5's database)
     - sign-off again with the rows renewed, the scan inputs' crossing listed and the record renewed: SIGNOFF OPEN (slack, clocks, electrical)
     - -55.1
     - -219
     - -0.3
     - 0
     - 0
     - 4,230
     - `closure.rst`
   * - G14
     - `daf_top`
     - be959d6
     - clock tree with long leaves split, global and detailed route clean; first ECO round stopped in its incremental global route
     - -68.1 (global route)
     - 
     - +8.3 (global route)
     - 0
     - 0
     - 
     - `closure.rst`
   * - G15
     - `daf_top`
     - 53c54bc, from G14's routed database
     - both ECO rounds (the second kept its buffers, and its touched-net route stopped with DRT-1231, so every
       wire was routed again) and GDS
     - +3.2
     - 0
     - -2.9 (flow)
     - 0
     - 0
     - 4,281
     - `closure.rst`
   * - S7
     - `daf_top`
     - 53c54bc (G15's database)
     - sign-off at 11 threads: setup, hold, clocks and port skew pass; one data pin at 0.3297 ns (open); the
       slack and clocks rows had nothing under them
     - +3.2
     - 0
     - +1.0
     - 0
     - 0
     - 4,281
     - `closure.rst`
   * - S8
     - `daf_top`
     - 4c853c7 (G15 with the Vt swap stage)
     - sign-off with `--record`: SIGNOFF PASS, no pending row, on views that gave the partitions' pins no slew
       limit
     - +3.2
     - 0
     - +1.0
     - 0
     - 0
     - 4,281
     - `closure.rst`
   * - F5
     - all
     - S8's top, lane R16, association R17
     - flat timing in func and shift at SS and FF: setup met everywhere; hold -0.8 ps at FF on seven top
       status registers
     - +3.2 (top)
     - 
     - -0.8 (top, FF)
     - 
     - 
     - 
     - `closure.rst`
   * - S9
     - `daf_top`
     - 37812ca (S8's database, views with pin slew limits)
     - sign-off's electrical check alone: 507 partition pins over 0.32 ns at SS, worst 1.029 ns (pending)
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - G16
     - `daf_top`
     - 37812ca, in a separate build folder
     - placement and clock tree with the partitions' limited views; global route at four threads ended with
       congestion at the east edge of `u_lane0`, and the run at twelve threads was stopped in its extra iterations
     - +39.1 (placement)
     - 
     - +9.5 (tree)
     - 3,307
     - 
     - 3,812
     - `closure.rst`
   * - G17
     - `daf_top`
     - 9d167bd
     - placement and clock tree with the limited views and no rows beside the lanes' pinless sides; global
       route stopped in its 40s with 43 congested gcells at the association's south-east and north-east corners
     - -42.9 (tree)
     - -726.6 (tree)
     - -57.9 (tree)
     - 43 gcells at extra iteration 40
     - 
     - 4,566
     - `closure.rst`
   * - G18
     - `daf_top`
     - 8370e2e, b66b3c7, eb7a360
     - placement, tree, global and detailed route on views without the pin limit (as G15); the first ECO
       round with 266 front buffers and 423 repair buffers stopped in its global route, incremental and afresh
     - -52.7 (global route)
     - -135.4 (global route)
     - +4.0 (global route)
     - 0
     - 0
     - 4,217 (global route)
     - `closure.rst`
   * - E1
     - `daf_lane`
     - eb7a360 with `set_load 80 [get_ports cand_*]` in the lane's constraints, separate build folder
     - placement to detailed route: candidate drivers BUFx4f and BUFx5 in place of BUFx2; stopped in the ECO
     - +5.9 (global route)
     - 
     - +10.0 (global route)
     - 0
     - 
     - 3,331 (global route)
     - `closure.rst`
   * - G19
     - `daf_top`
     - 3a6fa1f, from G18's routed database
     - both ECO rounds and the Vt swap with the pins unlimited, GDS; 0 DRC
     - +13.5 (flow)
     - 0
     - -2.9 (flow)
     - 0
     - 0
     - 4,297
     - `closure.rst`
   * - S10
     - `daf_top`
     - 3a6fa1f (G19's database)
     - sign-off with `--record`: SIGNOFF OPEN on electrical alone (504 partition pins over 0.32 ns at SS)
     - +4.2
     - 0
     - +3.3
     - 0
     - 0
     - 4,297
     - `closure.rst`
   * - F6
     - all
     - S10's top, lane R16, association R17
     - flat timing: setup met everywhere; hold -2.4 ps at FF on `u_input.head_first`
     - +15.8 (top)
     - 
     - -2.4 (top, FF)
     - 
     - 
     - 
     - `closure.rst`
   * - F7
     - all
     - c2c80e0 (S10's top, lane R16, association R17)
     - flat timing with the top's port budgets from its sign-off's reference pins: FLAT TIMING PASS
     - +4.2 (top)
     - 
     - +3.3 (top, FF)
     - 
     - 
     - 
     - `closure.rst`
   * - R18
     - `daf_lane`
     - 36cb7ce
     - release run, from an empty build folder, 6 threads: SIGNOFF PASS (the same figures as R16)
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `release.rst`
   * - R19
     - `daf_assoc`
     - 36cb7ce
     - release run, 4 threads beside the lane: SIGNOFF PASS (the same figures as R17)
     - +8.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,198
     - `release.rst`
   * - G20
     - `daf_top`
     - 36cb7ce
     - release run, 12 threads: synthesis to GDS on R18 and R19 (the same database as G19)
     - +13.5 (flow)
     - 0
     - -2.9 (flow)
     - 0
     - 0
     - 4,297
     - `release.rst`
   * - S11
     - `daf_top`
     - 36cb7ce (G20)
     - release run, 15 threads: SIGNOFF OPEN on electrical alone (504 partition pins over 0.32 ns at SS), 29 checks passed
     - +4.2
     - 0
     - +3.3
     - 0
     - 0
     - 4,297
     - `release.rst`
   * - F8
     - all
     - 36cb7ce (S11, R18, R19)
     - flat timing in the release run, the check of 36cb7ce: hold -2.4 ps at FF on `u_input.head_first`, as F6
     - +15.8 (top)
     - 
     - -2.4 (top, FF)
     - 
     - 
     - 
     - `release.rst`
   * - F9
     - all
     - c2c80e0 (S11, R18, R19)
     - flat timing of the release run with the top's reference pins: FLAT TIMING PASS in both modes, every boundary met
     - +4.2 (top)
     - 
     - +3.3 (top, FF)
     - 
     - 
     - 
     - `release.rst`
   * - V1
     - `daf_lane`
     - 36cb7ce (R18)
     - `signoff run --release`: SIGNOFF PASS
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `release.rst`
   * - V2
     - `daf_assoc`
     - 36cb7ce (R19)
     - `signoff run --release`: SIGNOFF PASS
     - +8.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,198
     - `release.rst`
   * - V3
     - `daf_top`
     - 36cb7ce (G20)
     - `signoff run --release`: SIGNOFF FAIL on electrical alone (the pending row is not open under the release bars), 29 checks passed
     - +4.2
     - 0
     - +3.3
     - 0
     - 0
     - 4,297
     - `release.rst`
   * - R20
     - `daf_lane`
     - e8d146e (`set_load 80` on the candidate outputs), from placement, 6 threads
     - sign-off with `--record`: SIGNOFF PASS; candidate drivers BUFx4f and BUFx5; reverted in c665f59 after G22
     - +6.1
     - 0
     - +8.2
     - 0
     - 0
     - 3,331
     - `closure.rst`
   * - G21a
     - `daf_top`
     - 26c2d47 with the plan on (paths over 150 um, 30 um detour), R20's lane, 12 threads
     - global route with 420 planned repeaters: 321 congested gcells after 20 extra iterations at the association's south-east corner; stopped
     - 
     - 
     - 
     - congested
     - 
     - 
     - `closure.rst`
   * - G21b
     - `daf_top`
     - the same, paths over 200 um, 4 um detour
     - global route with 217 planned repeaters: 330 congested gcells after 10 extra iterations there and at `u_lane3`'s west edge; stopped
     - 
     - 
     - 
     - congested
     - 
     - 
     - `closure.rst`
   * - G21c
     - `daf_top`
     - 26c2d47 with the plan on (paths over 200 um, kept out of the channels), R20's lane, 12 threads
     - global route with 217 planned repeaters: GRT-0116 after about 60 extra iterations, congestion at `u_lane0`'s east edge
     - -95.0 (tree)
     - 
     - +8.8 (tree)
     - 12,681
     - 
     - 4,201 (tree)
     - `closure.rst`
   * - G22
     - `daf_top`
     - 26c2d47 with the plan off, R20's lane, 12 threads, separate build folder
     - global route: 75 and 63 congested gcells after 20 and 30 extra iterations at `u_lane0`'s east edge; stopped
     - -94.6 (tree)
     - 
     - +8.8 (tree)
     - congested
     - 
     - 4,153 (tree)
     - `closure.rst`
   * - G23
     - `daf_top`
     - c25c90a with the plan on (as G21c), R18's lanes, 12 threads, separate build folder
     - global route: the south-east corner cleared by the 30th extra iteration, 58 congested gcells left at `u_lane0`'s east edge after 80; stopped
     - -93.6 (tree)
     - -118.5 (tree)
     - +9.8 (tree)
     - congested
     - 
     - 4,167 (tree)
     - `closure.rst`
   * - G24
     - `daf_top`
     - c25c90a with the plan on and `SIDE_STRIPS = 1`, R18's lanes, 12 threads, separate build folder
     - global route with 250 planned repeaters: no overflow after about 31 extra iterations; setup repair there to -76.1 ps, hold repair stopped after 23 minutes, no database
     - -134.4 (tree)
     - -4,843 (tree)
     - +7.9 (tree)
     - 0
     - 
     - 4,339 (tree)
     - `closure.rst`
   * - G25
     - `daf_top`
     - d9a8c46 with `PORT_CLOCK_BALANCE_CTS = 1` from G24's placed database, 12 threads, separate build folder
     - tree: port registers balanced, hold repair stopped at 221 buffers (RSZ-0064, -84.1 ps); global route not converged after 40 minutes, stopped
     - -144.5 (tree)
     - -7,668 (tree)
     - -71.8 (tree)
     - 
     - 
     - 4,505 (tree)
     - `closure.rst`
   * - G26
     - `daf_top`
     - d9a8c46 with `ECO1_PLAN = 1` (paths over 200 um, spans of 150 um) and `ECO_PIN_LIMITS = 1` from S11's routed database, 12 threads, separate build folder
     - first ECO round: 215 planned repeaters, 352 repair buffers, 736 hold buffers; incremental global route not ended after 45 minutes, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - G27a
     - `daf_top`
     - 329bf98 with `ECO1_PLAN = 1` (the 493 nets over 290 ps, spans of 100 um) and `ECO_PIN_LIMITS = 1` from S11's routed database, 12 threads, separate build folder
     - first ECO round: 749 planned repeaters, 72 repair buffers, 736 hold buffers; incremental global route not ended after 90 minutes, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - G27b
     - `daf_top`
     - as G27a, with `ECO_FRESH_GROUTE = 1`, side by side with it
     - first ECO round as G27a; global route afresh: GRT-0116, 36 gcells over `u_lane0`'s east edge after 100 extra iterations
     - 
     - 
     - 
     - 36
     - 
     - 
     - `closure.rst`
   * - G27c
     - `daf_top`
     - G27's round again at two threads up to its reroute, then its fresh global route at six threads allowed to end congested, in sessions of their own
     - global route of the 1,741 nets without wires only, around S11's detailed wires (ninth pass): no gain after 74 extra iterations (GRT-0230), 216 congested gcells along the association's east channel, 207 of the 234 nets there the plan's
     - 
     - 
     - 
     - 218
     - 
     - 
     - `closure.rst`
   * - G28
     - `daf_top`
     - 83996cd, as G27c with `REPEATER_MIN_ROOM = 12`
     - global route of the 1,754 nets without wires only (ninth pass): 33 congested gcells along the association's east channel after 100 extra iterations
     - 
     - 
     - 
     - 33
     - 
     - 
     - `closure.rst`
   * - G28b
     - `daf_top`
     - as G28 with `REPEATER_MIN_ROOM = 14`
     - global route of the 1,749 nets without wires only (ninth pass): 44 congested gcells along the association's east channel after 100 extra iterations
     - 
     - 
     - 
     - 44
     - 
     - 
     - `closure.rst`
   * - G29
     - `daf_top`
     - as G28 with `ECO_PLAN_SLEW` empty (the 397 nets over the limits, 662 repeaters, 143 repair buffers)
     - global route of the 1,725 nets without wires only (ninth pass): 19 congested gcells along the association's east channel after 100 extra iterations
     - 
     - 
     - 
     - 19
     - 
     - 
     - `closure.rst`
   * - G30b
     - `daf_top`
     - c032d83, S11's first ECO round as released on S11's routed database, probe of its fresh global route (`ECO_PROBE_GROUTE = 1`), 7 threads
     - 1,003 cells added or resized; global route of every net afresh: no overflow after 9 extra iterations
     - 
     - 
     - 
     - 0
     - 
     - 
     - `closure.rst`
   * - G30
     - `daf_top`
     - c032d83, G29's settings (`ECO_PLAN = 1`, targets at the limits, `REPEATER_MIN_ROOM = 12`) with the probe, 7 threads
     - 662 repeaters, 1,753 cells; global route afresh: GRT-0230 after 68 minutes, 49 congested gcells over `u_lane0`'s east edge
     - 
     - 
     - 
     - 49
     - 
     - 
     - `closure.rst`
   * - G31a
     - `daf_top`
     - as G30 with `REPEATER_MIN_ROOM = 14`
     - 662 repeaters, 1,749 cells; 37 congested gcells after 100 extra iterations, 38 at the end, over `u_lane0`'s east edge and the strip beside it
     - 
     - 
     - 
     - 38
     - 
     - 
     - `closure.rst`
   * - G32
     - `daf_top`
     - df6022d, as G31a with `REPEATER_SQUARE_ROOM = 1` and R20's lane views, 7 threads
     - 266 target nets, 516 repeaters, 1,573 cells; 47 congested gcells after 100 extra iterations, 38 at the end, over `u_lane0`'s east edge
     - 
     - 
     - 
     - 38
     - 
     - 
     - `closure.rst`
   * - G33a
     - `daf_top`
     - 52b6dba, G22's tree with `GRT_STRIP_ADJUSTMENT = u_lane0 east {M3 M5} 0.5`, probe of its global route, 3 threads
     - 234, 571, 326 and 359 congested gcells after 10 to 40 extra iterations; stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - G33b
     - `daf_top`
     - 52b6dba, G32 with the same strip adjustment, 6 threads
     - 566, 555, 286 and 331 congested gcells after 10 to 40 extra iterations; stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure.rst`
   * - G22b
     - `daf_top`
     - G22's tree, its global route made again to 100 extra iterations in a session script, 4 threads
     - 38 congested gcells after 100 extra iterations over `u_lane0`'s east edge and the strip beside it
     - 
     - 
     - 
     - 38
     - 
     - 
     - `closure.rst`
   * - G34
     - `daf_top`
     - 52b6dba with `SIDE_STRIPS = 1`, R20's lane, 8 threads from synthesis' netlist, separate build folder
     - global route: no overflow after 9 extra iterations; setup +2.2 ps and hold +7.2 ps after its repair (S11: -52.7 and +4.0); detailed route with no violation
     - +2.2
     - 0
     - +7.2
     - 0
     - 
     - 4,328
     - `closure.rst`
   * - G35
     - `daf_top`
     - 52b6dba on G34's routed database: `ECO1_PLAN = 1`, `ECO_PIN_LIMITS = 1`, `ECO_FRESH_GROUTE = 1`, `REPEATER_MIN_ROOM = 14`, `REPEATER_SQUARE_ROOM = 1`, targets at the limits; final from the first round (`ECO_ROUNDS = 1`, `ECO_VT_SWAP = 0`), 12 threads
     - first ECO round: 533 repeaters, 701 cells; global route afresh with no overflow, detailed route with no violation; sign-off: 387 partition pins over the slew limit (worst 1.065 ns), port skew 135.6 ps, clock slew 127.2 ps, 12 nets with wires on M8; SIGNOFF FAIL (drc, lvs and ir pass)
     - -396.5
     - -41,111
     - -174.0
     - 0
     - 0
     - 4,419
     - `closure.rst`
   * - G36
     - `daf_top`
     - d56f571 on G34's routed database: G35's settings with `ECO_FRESH_REPAIR = 1`, the clock nets' wires kept, 12 threads
     - first ECO round: 701 cells, then 390 buffers and 10 cells sized on 241 nets after the fresh global route; detailed route with 4 violations; the round's placement check failed (4 sized cells overlapped) and its database was deleted
     - 
     - 
     - 
     - 0
     - 4
     - 
     - `closure.rst`
   * - G37
     - `daf_top`
     - b29d062 on G34's routed database, as G36; final from the first round with the Vt swap (`ECO_ROUNDS = 1`); sign-off without drc, bench, coverage, mutants and rtl, 12 threads
     - first ECO round in 110 minutes, detailed route with 2 violations; sign-off: 124 pins over the slew limit (worst 0.865 ns), output `scan_out[5]` -134.1 ps, clock slew 137.4 ps, `fabric_clk` open (routing, lvs, parasitics); port skew, ir and levels pass; SIGNOFF FAIL. Second round stopped (DRT-1231, every wire taken up)
     - -73.1
     - -354
     - -11.2
     - 0
     - 2
     - 4,529
     - `closure.rst`
   * - B3
     - `daf_top`
     - 3692f69, `make frames` (RTL, Verilator)
     - five frames of 1,024 against 1,024 records at 4.00 gated candidates a query: cluster frame 4,238 cycles with its shorts farthest first (1,536 rebid queries) and 3,199 nearest first (512); four longs gated by every short 4,334 to 4,409 (1,022 to 1,059 rebid queries); every list agrees with the model; FRAMES FAIL (limit 4,096)
     - frame 4,409 cycles
     - 
     - 
     - 
     - 
     - 
     - `workload_frame.rst`
   * - B4
     - `daf_top`
     - ad177ce, `make frames-dense` (RTL, Verilator)
     - two frames of 16 clusters of 16 shorts against 16 longs, shorts worst first, at 4.00 gated candidates a query: 5,288 and 5,416 cycles, 1,920 rebid queries each; every list agrees with the model; FRAMES FAIL
     - frame 5,416 cycles
     - 
     - 
     - 
     - 
     - 
     - `workload_frame.rst`
   * - R21
     - `daf_lane`
     - d34ec6c (the level's inputs as at 4ef2d0e), empty build folder, 6 threads
     - `make signoff`'s lane: SIGNOFF PASS; every figure equals R18's but power and drop, now at SS (35.2 mW, 0.56% VDD)
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `repair_run.rst`
   * - R22
     - `daf_assoc`
     - d34ec6c (the level's inputs as at 4ef2d0e), empty build folder, 4 threads
     - `make signoff`'s association: SIGNOFF PASS; every figure equals R19's but power and drop, now at SS (43.1 mW, 0.52% VDD)
     - +8.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,198
     - `repair_run.rst`
   * - G38
     - `daf_top`
     - 4ef2d0e, `make signoff`'s top, 12 threads, from an empty build folder
     - flow to GDS: global route setup -87.7 ps, detailed route 52.8 min to 0 violations, two ECO rounds (427 and 23 cells added or resized, each rerouting every wire, 56 and 53 min); final database setup -8.3 ps at `u_input.u_spare_gate.u_icg/ENA` from `det_valid` through ECO hold buffers, 29,220 cells, SLVT 9.3%; `fabric_clk` port net left open
     - -8.3
     - -8.3
     - +0.9
     - 0
     - 0
     - 4,411
     - `repair_run.rst`
   * - S12
     - `daf_top`
     - 4ef2d0e (G38)
     - sign-off, 15 threads: SIGNOFF FAIL on parasitics, routing and lvs (`fabric_clk` open), slack (hold -0.1 ps at FF), clocks (65.1 ps at TT), ir (2.65% at SS); electrical open (492 pins); setup passes
     - 
     - 
     - -0.1
     - 0
     - 
     - 4,411
     - `repair_run.rst`
   * - I3
     - `daf_top`
     - on S12's database
     - static drop at SS of rebuilt grids in sign-off's IR script: M7 straps at 2.7 um 2.02% VDD, 2.29% VSS; with
       M5 straps at rail ends 1.85% VSS (S12's grid: 2.65% both)
     - 
     - 
     - 
     - 
     - 
     - 
     - `closing_eco.rst`
   * - G39
     - `daf_top`
     - dc03914, on G38's build folder, 12 threads
     - two closing ECO rounds on the routed top (`9_close`, `9_close2`): `fabric_clk`'s pin onto its track, the grid
       built again with M7 at 2.7 um and 14 straps at rail ends, two clock buffer copies, 290 hold buffers; 1,674
       and 587 nets routed again to 0 violations (56 and 51 min); final setup +14.4 ps, hold +3.6 ps
     - +14.4
     - 0
     - +3.6
     - 0
     - 0
     - 4,433
     - `closing_eco.rst`
   * - S13
     - `daf_top`
     - dc03914 (G39)
     - sign-off, 15 threads: SIGNOFF FAIL, only on six `signoff/pending` rows under which nothing failed any more
       (ir, routing, lvs, parasitics, slack, clocks); electrical open (502 pins); drop 2.02% VDD, 1.85% VSS
     - +14.4
     - 0
     - +3.6
     - 0
     - 0
     - 4,433
     - `closing_eco.rst`
   * - F11
     - all
     - S13's top, lane R21, association R22
     - flat timing, func and shift, at SS and FF: FLAT TIMING PASS
     - +14.4 (top), +23.3 (association), +40.2 (lanes)
     - 
     - +3.3 (top, shift), +3.6 (top, func)
     - 
     - 
     - 
     - `closing_eco.rst`
   * - S14
     - `daf_top`
     - 67d5e2d (G39's database, the six stale pending rows out)
     - sign-off, 10 threads: SIGNOFF OPEN, 29 checks passed, electrical open (502 partition pins over the slew
       limit at SS)
     - +14.4
     - 0
     - +3.6
     - 0
     - 0
     - 4,433
     - `closing_eco.rst`
   * - T1
     - `daf_assoc`
     - 247304d with a variant of the association's RTL (not kept)
     - frames bench and synthesis: the known-loss drop with a 16-bit cost compare; cluster frame 4,238 cycles,
       shared frames 3,789, workload 3,924
     -
     -
     -
     -
     -
     - 5,696.7 (synthesis)
     - `frame_rate.rst`
   * - T2
     - `daf_assoc`
     - 247304d with a variant of the association's RTL (not kept)
     - T1 and a rebid queue issuing its cheapest floor first: cluster 3,790, shared 3,789, workload 3,906, dense
       5,077; 892 um^2 over the base, not taken
     -
     -
     -
     -
     -
     - 6,295.4 (synthesis)
     - `frame_rate.rst`
   * - T3
     - `daf_assoc`
     - 247304d with a variant of the association's RTL (not kept)
     - the drop with an 8-bit cost compare and a four-entry first-bid stack: cluster 3,905, shared 3,784,
       workload 3,921, dense 5,033; taken
     -
     -
     -
     -
     -
     - 5,768.7 (synthesis)
     - `frame_rate.rst`
   * - T4
     - `daf_assoc`
     - 247304d with a variant of the association's RTL (not kept)
     - T3 with a three-entry stack: cluster 3,973
     -
     -
     -
     -
     -
     - 5,709.8 (synthesis)
     - `frame_rate.rst`
   * - T5
     - `daf_assoc`
     - 247304d with a variant of the association's RTL (not kept)
     - T4 with two retry contexts: workload 3,958, above the repair run's 3,925; not taken
     -
     -
     -
     -
     -
     - 5,644.0 (synthesis)
     - `frame_rate.rst`
   * - B5
     - `daf_top`
     - 8296edb, `make frames` (RTL, Verilator)
     - 15 frames of 1,024 against 1,024 records: cluster frames 3,905 to 3,942 cycles farthest first,
       shared-four frames 3,320 to 3,784, sorted road frames 3,851 to 3,861; every list agrees with the model;
       FRAMES PASS
     - frame 3,942 cycles
     -
     -
     -
     -
     -
     - `frame_rate.rst`
   * - B6
     - `daf_top`
     - 8296edb, `make frames-dense` (RTL, Verilator)
     - five frames of the classes that miss: dense clusters 4,870 and 5,033 cycles, four longs of bank 0 gated
       by every short 5,435 and 5,526, every long in lane 0 4,408; every list agrees with the model; FRAMES FAIL
       (limit 4,096)
     - frame 5,526 cycles
     -
     -
     -
     -
     -
     - `frame_rate.rst`
   * - L2
     - `daf_top`
     - 79bf801, `make latency` (RTL, Verilator)
     - 9,194 queries of the workload and auction runs, worst 6 cycles, contention-free 6; LATENCY PASS
     -
     -
     -
     -
     -
     -
     - `frame_rate.rst`
   * - R24
     - `daf_lane`
     - bdb593a (S12's lane, its stages marked up to date), the frames run in the bench
     - sign-off, 3 threads: SIGNOFF PASS, 29 checks passed; bench before the auction and overflow cases gained
       their lists
     -
     -
     -
     -
     -
     -
     - `frame_rate.rst`
   * - R23
     - `daf_assoc`
     - 28592c0 (flow, 8 threads); sign-off at 29d5fe3
     - route and sign-off of the repaired association at its frozen outline (54.0% at the floorplan): 0 router
       violations; sign-off passed every check but `record` (synthesized cells, cell area and wire length
       moved); IR 0.59% VDD, 0.61% VSS at SS; mutants 30 of 30 and 20 of 20
     - +2.7
     - 0
     - +4.4
     - 0
     - 0
     - 7,621
     - `frame_rate.rst`
   * - R25
     - `daf_lane`
     - 29d5fe3 (S12's lane, its stages marked up to date)
     - sign-off, 3 threads, with the final bench (frames run, the auction and overflow cases' new lists):
       SIGNOFF PASS, 29 checks passed
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `frame_rate.rst`
   * - R26
     - `daf_assoc`
     - 3b27b95 (R23's database)
     - sign-off with `--record`, 6 threads: SIGNOFF PASS, 28 checks passed; `runs/signoff.csv` renewed
     - +2.7
     - 0
     - +4.4
     - 0
     - 0
     - 7,621
     - `frame_rate.rst`
   * - S15
     - `daf_top`
     - 29d5fe3 (G39's database, stages marked up to date, GDS streamed again with R23's association)
     - sign-off, 8 threads: SIGNOFF FAIL on `levels` and `record`, electrical open (498 partition pins over the
       slew limit at SS); the association's own run was not at its default folder, so `levels` found none and
       power counted the association at its Liberty's figure (167.5 mW against 214.1 recorded)
     - +14.4
     - 0
     - +2.5
     - 0
     - 0
     - 4,433
     - `frame_rate.rst`
   * - S16
     - `daf_top`
     - 3b27b95 (S15's database), with R25 and R26 in their default folders
     - sign-off, 8 threads: SIGNOFF FAIL on `levels` alone (the association's selection text changed after R25
       and R26), electrical open (498 partition pins over the slew limit at SS, worst 0.9779 ns); drop 2.02%
       VDD, 1.85% VSS at SS; power 211.2 mW
     - +14.4
     - 0
     - +2.5
     - 0
     - 0
     - 4,433
     - `frame_rate.rst`
   * - F12
     - all
     - `make flat-timing` on S15, R26 and R25
     - flat timing of the engine, func and shift at SS and FF: setup passes (top +14.4 ps, association +3.6 ps,
       lanes +40.2 ps); hold fails at FF on 27 top endpoints in each mode, worst -9.1 ps at
       `u_long_buffer.entry[83]/D` behind `u_assoc/lng_record`; FLAT TIMING FAIL
     - +3.6
     - 0
     - -9.1
     -
     -
     -
     - `frame_rate.rst`
   * - R27
     - `daf_lane`
     - 6f95e0a (S12's lane)
     - sign-off on the final RTL text, 4 threads: SIGNOFF PASS, 29 checks passed
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `frame_rate.rst`
   * - R28
     - `daf_assoc`
     - 6f95e0a (R23's database)
     - sign-off on the final RTL text, 6 threads: SIGNOFF PASS, 29 checks passed (record within 2% of R26's);
       mutants 30 of 30 and 20 of 20
     - +2.7
     - 0
     - +4.4
     - 0
     - 0
     - 7,621
     - `frame_rate.rst`
   * - S17
     - `daf_top`
     - 6f95e0a (S16's database)
     - `levels` alone, after R27 and R28: passed (2 of 2); SIGNOFF PARTIAL
     -
     -
     -
     -
     -
     -
     - `frame_rate.rst`
   * - B7
     - all
     - 3a0b2c6
     - `make frames` with the `frames_tail` case (16 frames): FRAMES PASS, largest 3,942 cycles, the tail frame
       3,930; on a scratch copy of the RTL with survivor 107 the tail frame takes 4,249 (FRAMES FAIL)
     -
     -
     -
     -
     -
     -
     - `mutants.rst`
   * - G40
     - `daf_top`
     - 061bdcb, on G39's build folder, 12 threads
     - the second closing ECO round (`9_close2`) run again from `9_close` on R23's association views: hold
       repair found 266 endpoints under its margins (worst -19.9 ps with them, against 208 in G39) and put in
       328 hold buffers (290 in G39); 663 nets routed again to 0 violations (51 min); final setup +14.2 ps, hold
       +3.6 ps
     - +14.2
     - 0
     - +3.6
     - 0
     - 0
     - 4,436
     - `frame_rate.rst`
   * - R29
     - `daf_lane`
     - 061bdcb (S12's lane)
     - sign-off with the `frames_tail` case in the bench, 5 threads, `--record`: SIGNOFF PASS, 28 checks
       passed; mutants 29 of 30 and 18 of 20
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `frame_rate.rst`
   * - R30
     - `daf_assoc`
     - 061bdcb (R23's database)
     - sign-off with the `frames_tail` case in the bench, 8 threads, `--record`: SIGNOFF PASS, 28 checks
       passed; mutants 30 of 30 and 20 of 20
     - +2.7
     - 0
     - +4.4
     - 0
     - 0
     - 7,621
     - `frame_rate.rst`
   * - S18
     - `daf_top`
     - 061bdcb (G40), with R29 and R30 in their default folders
     - sign-off, 15 threads, `--record`: SIGNOFF OPEN, 28 checks passed, `levels` among them; electrical open
       (498 partition pins over the slew limit at SS, worst 0.9779 ns); drop 2.02% VDD, 1.85% VSS; power
       211.2 mW; mutants 29 of 30 and 19 of 20
     - +14.2
     - 0
     - +3.4
     - 0
     - 0
     - 4,436
     - `frame_rate.rst`
   * - F13
     - all
     - `make flat-timing` on S18, R30 and R29
     - flat timing of the engine, func and shift at SS and FF: FLAT TIMING PASS, no violating endpoint; hold at
       FF top +3.4 ps, association +3.2 ps, lanes +9.4 ps
     - +3.6 (association), +14.2 (top), +40.2 (lanes)
     - 0
     - +3.2
     -
     -
     -
     - `frame_rate.rst`
   * - B8
     - `daf_top`
     - 330203b, `make frames` (RTL, Verilator)
     - the `frames` run with `frames_dense` as its fifth case: 21 frames, largest 3,995 (`frames_tail`), the dense frames 3,396 to 3,747; FRAMES PASS; on 61bb537's association FRAMES FAIL at 5,526
     - frame 3,995 cycles
     -
     -
     -
     -
     -
     - `dense_frames.rst`
   * - B9
     - `daf_top`
     - 330203b, `make frames-review` (RTL, Verilator)
     - the review's frames: round robin 4,506, lane-0 clusters of eight 4,181, chains of 162 and 254 links 5,908 and 7,542, long runs 3,208, shared positions 4,019; every list agrees with the model; FRAMES FAIL
     - frame 7,542 cycles
     -
     -
     -
     -
     -
     - `dense_frames.rst`
   * - B10
     - `daf_assoc`
     - 4575b80
     - sign-off bench, coverage and mutants on the final RTL: PASS, survivor 7 alone
     -
     -
     -
     -
     -
     -
     - `mutants.rst`
   * - R31a
     - `daf_assoc`
     - a855d39, 8 threads
     - layout of T13's RTL from synthesis: placement -141 ps (TNS -151.5 ns) on the selection's stage one; stopped in the tree's repair at -109 ps
     - -141.0
     - -151,533
     -
     -
     -
     - 8,018 (placed)
     - `dense_frames.rst`
   * - R31b
     - `daf_assoc`
     - 085474e, 8 threads
     - layout of T14's RTL: placement +6.8 ps, tree -0.7 ps; the incremental route after the global route's repair ran 55 minutes and was stopped
     - -0.7
     - -0.7
     - +8.0
     -
     -
     - 8,771
     - `dense_frames.rst`
   * - R31c
     - `daf_assoc`
     - 4575b80
     - global route again with the repaired placement routed afresh: 47 gcells one over in the north-east corner after 100 iterations
     -
     -
     -
     - 47
     -
     -
     - `dense_frames.rst`
   * - R31d
     - `daf_assoc`
     - 07ea4d4
     - M6 keeps 15% of its tracks back: global route with no overflow, detailed route with no violation (28 min); the ECO's incremental route stopped with GRT-0232
     - +0.2
     - 0
     - -4.0
     - 0
     - 0
     - 8,849
     - `dense_frames.rst`
   * - R31e
     - `daf_assoc`
     - 9d1b5aa
     - the ECO's fresh global route ended with 198 congested gcells (GRT-0116)
     -
     -
     -
     - 198
     -
     -
     - `dense_frames.rst`
   * - R32
     - `daf_lane`
     - 330203b (S12's lane)
     - sign-off on the new bench, 5 threads, `--record`: SIGNOFF PASS, 28 checks
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `dense_frames.rst`
   * - R31f
     - `daf_assoc`
     - 9d1b5aa with `ECO_REROUTE=touched` on the command line
     - the ECO with its touched nets alone routed again: global route ended, detailed route had 14,972 violations after its first
       iteration when the session stopped
     -
     -
     -
     -
     -
     -
     - `dense_frames.rst`
   * - R33
     - `daf_lane`
     - 05873fc, from an empty build folder, 6 threads
     - the lane's flow to its views (51 min) and its sign-off, `-j 6`: SIGNOFF PASS, 29 checks, every recorded
       figure equal to R32's
     - +16.7
     - 0
     - +9.4
     - 0
     - 0
     - 3,236
     - `dense_frames.rst`
   * - R31g
     - `daf_assoc`
     - 6fa6225 with `ECO_REROUTE=touched`, from an empty build folder, 8 threads
     - stages to the detailed route as in R31d (0 violations, 42 min); the ECO (254 cells added or resized, 569
       nets, setup repaired to +25.1 ps) stopped with DRT-1231 on an untouched scan-enable pin, read no pin from
       its log and took up all 54,288 nets; stopped
     -
     -
     -
     -
     -
     -
     - `dense_frames.rst`
   * - R31h
     - `daf_assoc`
     - as R31g with `ECO_SETUP_MARGIN=10`
     - 179 cells and 374 nets, setup +9.9 ps after repair; the same DRT-1231 and every net taken up; stopped
     -
     -
     -
     -
     -
     -
     - `dense_frames.rst`
   * - R31i
     - `daf_assoc`
     - 3f2adec
     - touched nets, the DRT-1231 pin read from the router's output: one net taken up, the second route in the
       session began at 5,531 violations and left 10,649 after six iterations; stopped
     -
     -
     -
     -
     -
     - 10,649
     - `dense_frames.rst`
   * - R31j
     - `daf_assoc`
     - 0b99def's retry session with `ECO_REROUTE=touched`
     - the route after DRT-1231 in a session of its own: 29,985 violations after its first iteration; stopped.
       A probe that took up one net of the routed database alone stopped with DRT-1231 on another untouched pin
     -
     -
     -
     -
     -
     - 29,985
     - `dense_frames.rst`
   * - R31k
     - `daf_assoc`
     - 0b99def (`ECO_REROUTE=guides`), 8 threads
     - the touched nets routed globally, then every signal wire taken up and routed along its guide: 29,920
       violations after the first iteration, 6,141 after the fourth and 5,690 after the sixth (the stage's own
       route: 24,303, 1,035 and 399); stopped as not converging
     -
     -
     -
     -
     - 5,690
     -
     - `dense_frames.rst`
   * - R31l
     - `daf_assoc`
     - e7b6137 with `ECO_REROUTE=all ECO_FRESH_GROUTE=1 ECO_FRESH_KEEP_CLOCKS=0 ECO_FRESH_CRITICAL_NETS=0`
       on the command line, 8 threads
     - the ECO's global route made afresh as the stage's own after its repair, the tree's wires taken up
       too and no net critical: GRT-0116 with one gcell one track over (horizontal, capacity 17, usage 18) at
       103.7 um east and 119.1 um north, under the candidate ports (R31e: 198 gcells)
     -
     -
     -
     - 1 gcell
     -
     -
     - `dense_frames.rst`
   * - R31m
     - `daf_assoc`
     - 9e4af7b (its association settings then given on the command line), 8 threads
     - R31l's round with its one gcell of overflow left to the detailed router: no violation after the 22nd
       iteration (42 minutes); the final database then missed setup at SS by 7.7 ps (lane 0's way hits into
       price bank 2's read address) and hold by 15.5 ps, with the tree's wires routed again
     - -7.7
     - -20.6
     - -15.5
     - 1 gcell
     - 0
     - 8,861.8
     - `dense_frames.rst`
   * - R31n
     - `daf_assoc`
     - 9e4af7b with `ECO_FRESH_KEEP_CLOCKS=1`, 6 threads
     - the same round with the tree's wires kept: 214 gcells one track over, and 189 router violations after
       the 12th iteration; stopped once R31m had routed
     -
     -
     -
     - 214 gcells
     - 189
     -
     - `dense_frames.rst`
   * - R31o
     - `daf_assoc`
     - 9e4af7b with `ECO_ROUNDS=2 ECO2_REROUTE=touched`, 6 threads
     - a second round on R31m's extraction (45 setup and 30 hold endpoints, 140 cells added or resized, 342
       nets taken up) with its touched nets alone routed again: 15,573 router violations at 90% of the first
       iteration; stopped
     -
     -
     -
     -
     - 15,573
     -
     - `dense_frames.rst`
   * - R31p
     - `daf_assoc`
     - 9e4af7b with `ECO_ROUNDS=2 ECO2_REROUTE=all`, 8 threads
     - R31o's second round with the whole block routed afresh again, the tree's wires too: 174 gcells one
       track over, and 402 router violations after the 15th iteration (R31m's round: 515 after its 8th); stopped
     -
     -
     -
     - 174 gcells
     - 402
     -
     - `dense_frames.rst`
   * - R31q
     - `daf_assoc`
     - 9e4af7b and 491eaa5's `ECO2_FRESH_KEEP_CLOCKS`, with `ECO_ROUNDS=2 ECO2_REROUTE=all`
       `ECO2_FRESH_KEEP_CLOCKS=1`, 8 threads
     - the second round with the tree's wires of R31m kept and every signal wire routed afresh: 224 gcells one
       track over; the router's violations fell to 8 after the 30th iteration and to 1 after the 33rd (M3
       spacing between `net6567` and a VDD shape at 108.9 um east and 112.6 um north), and stayed at 1 up to
       the 43rd
     -
     -
     -
     - 224 gcells
     - 1
     -
     - `dense_frames.rst`
