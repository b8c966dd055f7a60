Honolulu-DAF design review
==========================

The architecture was reviewed twice before design work, each time by reviewers who had no part in it and
who got only the requirements and the plan. The change of the auction to per-bank pipelines with retry
contexts, made after the first workload runs, was reviewed the same way, and its faults are the last rows. They worked concrete cases through the plan and reported faults
that they could show. The table keeps each fault that held, its severity, the fix now in the specification,
and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - With the next long-range ingest overlapping the drain, a record that found its bucket full was emitted
       inside the previous list, so one list gained a record and the next lost one
     - blocker
     - a header is not taken while a list is being finished; overflow records belong to the list being built
     - bench run `overflow` (lists checked one by one in a sustained run)
   * - Staging written back after a merge: shorts 6 and 7 fused from one bucket, the second write-back of the
       shared word erased the first fused record
     - blocker
     - staging is written once a frame as whole words and only read afterwards; fused records go straight to
       the output, and a 1,024-bit flag register marks fused shorts for the drain
     - bench run `merge` (both shorts of one word fused from one bucket) and the workload frame figure
   * - Lane pins on the east edges put about 1,010 wires into a 16 um strip of 1,027 vertical tracks
     - blocker
     - lane pins on one long edge; `u_lane1` runs its bus over `u_lane0` on M7
     - floorplan check (pin sides, orientations); the top's global route with no overflow (run G10), after a
       first one that overflowed in vertical legs over the north-west lanes (run G1)
   * - Doppler compared across frames of reference: a parked car stored at 0 m/s was queried at -20 m/s
     - serious
     - both lists get the ego-speed correction with their own header's speed
     - bench run `workload` (non-zero ego speed and yaw, stationary targets fuse)
   * - The merge needs a division: 1,000 (exponent 1) and 1,040 (exponent 3) fuse to 1,008, which no shift
       gives
     - serious
     - eight-entry reciprocal table and four multipliers, rounding fixed in the specification
     - bench run `merge` (every exponent difference, exact comparison with the model)
   * - `HASH_WAYS` above 4 broke the candidate set, the bus and the lane outline
     - serious
     - one shared parameter sizes SRAMs, bus, candidate set and outline
     - synthesis and placement of both partitions at the chosen value
   * - Buckets overflow at the workload's density, losing association chances
     - serious
     - overflow is counted, reported and kept in the list; ways and cell size chosen with it in view
     - bench runs `workload` (overflow figure) and `overflow`
   * - The first AHB write after `fabric_rst_n` was dropped by a reset synchronizer
     - serious
     - `fabric_rst_n` is used directly as a synchronous reset with an input delay
     - bench run `fabric_reset` (write in the first cycle after release, read back)
   * - An empty short list against 100 long records produced no `mrg_last`
     - serious
     - every list ends with an `mrg_last` beat, empty slots marked
     - bench run `empty`
   * - The size limits allowed three times the cell estimate
     - serious
     - planned cells in the limits are 28,000, 26,700 and 16,000
     - the `size` check of every level
   * - Two inserts of one beat can need one way SRAM in one cycle
     - minor
     - a lane takes one insert a cycle; ingest budgeted at 513 to 1,024 cycles
     - bench run `overflow` (range-sorted list) and the workload frame figure
   * - The repeated-wire delay was taken as 0.15 to 0.3 ns/mm instead of about 0.6
     - minor
     - transit re-derived at about 155 ps, still well inside one cycle
     - first flat timing (not run yet)
   * - A dense cluster fills a finite rebid queue: every context holds a displacing bid, no credit returns,
       and the engine hangs
     - blocker
     - a new query is issued only with a reservation; a short waiting for a rebid holds one, so the queue
       cannot fill and a rebid can always be issued
     - bench run `auction` (cluster that uses every reservation); queue overflow assertion in the association
   * - A second short-range list reused the previous list's owners, merged unrelated records and could
       overwrite staging under a merge
     - serious
     - every header waits for the previous `mrg_last`, and the stored long list is discarded at that point,
       so a second short list meets an empty one
     - bench run `order` (two short-range lists after one long-range list)
   * - After a core reset in mid-list, the held data beat was decoded as a header, and the cut list had no
       `mrg_last`
     - serious
     - `det_first` marks headers and the engine drops beats until one after reset; `mrg_first` lets the
       consumer drop an unfinished list
     - bench run `core_reset` (reset inside each kind of sub-frame with the next beat held)
   * - The top's IR analysis had no load for the partitions, so it could pass while carrying a seventh of the
       SRAM current
     - serious
     - the top's IR run loads each partition with its own run's power (SRAM figures plus logic at workload
       activity)
     - top IR run (not run yet)
   * - A fabric reset during a commit could let the core sample a configuration bus as it changed
     - serious
     - the held commit register is not reset by the fabric reset, and no new commit starts until the old
       handshake has closed
     - bench run `reset_length` (resets in each cycle of a commit, configuration whole after each)
   * - The south-east lanes' ports needed nearly every horizontal track of one 12 um channel
     - serious
     - `u_lane3` stands R0 with its pins on a strip along the south edge; `u_lane2` stays MX on the notch
       strip, so the lanes keep two orientations
     - floorplan check; the top's global route with no overflow (run G10), after a first one that overflowed
       over the partitions (run G1)
   * - Four bank pipelines could give five reservation returns or four queue pushes in one cycle, while the
       text allowed two, so credits were lost and the frame hung
     - blocker
     - one retry bids a cycle, so at most two outcomes arise a cycle; the queue takes two entries a cycle and
       returned reservations are counted and leave one a cycle
     - bench run `auction` (every context full, displacements in one cycle); queue overflow assertion
   * - The frame budget did not close: phases were missing and the rebid figure was not reconciled with the
       measured 5,400 cycles
     - serious
     - budget restated from the model's bids, losses, displacements and matches, with the drain of about 500
       unmatched shorts
     - bench run `workload` (`FIGURE frame_cycles`)
   * - The number and area of retry contexts were not given
     - serious
     - `RETRY_CONTEXTS` in the shared package, sized by the workload's rebid figure and the association's
       synthesis
     - synthesis of `daf_assoc` and the workload run
   * - The rebid count in the status registers depends on the schedule once losers retry locally
     - minor
     - stated in the specification; the bench does not compare it with the model
     - bench run `workload`

The fault below was found after RTL freeze by bench runs, not by a review. Its fix changes the architecture
and will get the same review.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Frames of 1,024 against 1,024 records at four gated candidates a query in which later shorts displace
       earlier owners: 256 clusters of four shorts and four longs, shorts farthest first, take 4,238 cycles
       with 1,536 rebid queries, four longs gated by every short up to 4,409, and 16 clusters of 16 shorts
       against 16 longs 5,416 with 1,920 rebid queries. The budget's 350 to 600
       rebid queries are the workload scene's, and nothing bounds them
     - blocker
     - open, with the requirement's owner: no engine whose price table takes one bid a bank a cycle meets the
       limit for every such frame (four longs of one bucket in one bank, gated by every short, give 4,090 bids
       in that bank). Fewer rebid queries and the drain beside the scan would bring the frames above within the
       limit
     - `make frames` and `make frames-dense` (both fail, listed in `signoff/pending`)
