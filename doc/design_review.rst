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

The fault below was found after RTL freeze by bench runs, not by a review. Its fix, a change to the auction,
was then reviewed as the plan was, by reviewers who got only the requirements and the changed specification,
and the faults they showed follow it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Frames of 1,024 against 1,024 records at four gated candidates a query in which later shorts displace
       earlier owners: 256 clusters of four shorts and four longs, shorts farthest first, took 4,238 cycles
       with 1,536 rebid queries, and four longs gated by every short, with the far longs in one lane, up to
       4,725. Every displaced owner and every loser with a third candidate is queried again in the one query
       slot a cycle, and nothing bounded their number
     - blocker
     - each bank keeps the entry its latest bid left, and the selection drops a candidate that entry shows held
       by a lower (cost, short id), so shorts whose candidates are all held by cheaper owners cost one query
       and no bid; first-bid outcomes pass a four-entry stack, so owners displaced in falling cost order bid
       again cheapest first. The specification states the class that still misses
     - bench run `frames` in the sign-off bench of every level (21 frames, each within 4,096 cycles)
   * - Four longs of one bank (ids 0, 4, 8 and 12) gated by every short: a bank keeps one entry, so each query
       drops at most one candidate, retries on bank 0 starve behind first bids, and about every short needs a
       rebid query
     - blocker
     - mended by the change below: a bid slot for each candidate position keeps all four longs' bids
     - bench run `frames` (its `frames_dense` case) in the sign-off bench of every level
   * - Shorts sent in falling cost order over one group of longs (16 clusters of 16 against 16) still need a
       rebid query for every object a displaced owner then loses
     - blocker
     - mended by the change below: the outcome stack holds a whole cluster's displaced owners and sends them
       cheapest first, and the slots and checks let each one bid on the object it keeps
     - bench run `frames` (its `frames_dense` case)
   * - All longs in lane-0 cells, four a cell, with each cell's four shorts sent farthest first: ingest takes
       1,025 cycles, and a stack under pushes in three of every four cycles sends most entries oldest first
     - serious
     - mended by the change below: the kept winners' candidates let a displaced owner bid again without a
       query, so each cell costs two rebid queries instead of three or more
     - bench run `frames` (its `frames_dense` case)
   * - The stack's rules left open a push onto a full stack in a cycle with a pop (three queue writes), the
       pop rate, and which results count as new queries
     - serious
     - a push onto a full stack sends the oldest entry and pops nothing; the top leaves one a cycle once aged
       or once no tag 1 result has come for three cycles (since replaced by the outcome stack below)
     - bench run `frames` (the stack fills in the cluster frames); queue overflow assertion
   * - The plan ended the auction at the last settled bid, which would scan while displaced owners wait in the
       stack
     - serious
     - the auction ends when every reservation is back at the top, as the interface note has it, and stack
       entries hold theirs
     - bench run `frames`; the top's settle rule (reservations back) is unchanged
   * - The plan did not order the price table's clear before the first query, so a short long-range list
       could let a bid, and a kept entry, see the previous list's owners
     - serious
     - queries wait for `ctl_ready`, and the kept entries are forgotten while the clear runs (both as built;
       the plan now says so)
     - bench run `order` with the `empty` case (single-detection sub-frames)
   * - The budget's scan and drain rows could not be derived from the stated rates, and its rows did not add
       up to its total
     - serious
     - rows restated from the measured phases: the scan is bound by its credit loop at about 3.5 cycles a
       bucket row, the drain by one staging word a cycle
     - bench run `workload` (`FIGURE frame_cycles`)
   * - The held entries, candidate compares and stack add area after RTL freeze at a fixed outline
     - serious
     - the association keeps the frozen outline (the top's floorplan holds it) and starts at 54.0% against
       the 52% target, listed as a missed target
     - the association's floorplan stage and the floorplan check
   * - The plan justified the engine's bids as the model's less the dropped ones, which is not so for a
       candidate ranked below the short's final object
     - minor
     - the bids of the engine are a subset of the model's, and neither count is compared
     - none needed (no check relies on it)

Three classes of frame still missed the limit after that change (the bench run `frames_dense`, 4,408 to
5,526 cycles). Their mend replaced each bank's last entry with a bid slot for each candidate position and two
checks against the latest bids, kept the next candidate of the last eight first-bid winners, and put a
14-entry outcome stack with a hold and a drain before the rebid queue. It was reviewed the same way, and the
faults that held follow. The frames of the last four rows and of the stack row were built from the review's
descriptions into the case `frames_review` and measured (`runs/frame_rate.rst`). Three of those classes still
miss the limit.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Dense clusters, four longs of one bank and lane 0 clusters (the `frames_dense` frames) took 4,408 to
       5,526 cycles with 1,193 to 2,116 rebid queries
     - blocker
     - the mend above; the five frames take 3,396 to 3,747 cycles with 0 to 512 rebid queries
     - bench run `frames` (21 frames) in the sign-off bench of every level
   * - A push onto a full stack whose newest run fills it (17 or more shorts in falling cost on the same
       longs) had no rule, and dropping the entry would lose a short and its reservation
     - serious
     - the top goes to the queue and the rest of the run drains below the push, newest first, as built; the
       specification and the interface note now say so
     - frame D of `make frames-review` (the state arose four times, every record right); stack overflow
       assertion
   * - The interface note's outcome table omitted the kept candidates, the stack and a loss with no next
       candidate
     - minor
     - rows added
     - reservation assertions in every bench run
   * - The kept winner entry's key, what a run compares and which bids fill the slots were not stated
     - minor
     - entries are found by short id and go when used, when the short wins again or when a retry displaces
       it; runs compare floor costs; every bid that leaves the selection fills its slot, retries do not
     - none needed (the matching does not depend on them)
   * - The 14 reservations left to queries in flight have no margin if the three spare cycles of lane latency
       are used
     - minor
     - none; the latency is six cycles as built, and the latency check holds it
     - `make latency`
   * - The budget gives workload figures only, so it cannot support a claim for every frame
     - serious
     - the specification states the frames that still miss
     - `make frames-review`
   * - 256 clusters of four shorts against four longs sent round robin, every cluster's farthest short first:
       each displacement comes long after the owner's win, so no kept candidate is left and every one costs
       a rebid query
     - blocker
     - none within the association's memories: keeping a next candidate for every owner needs 1,024 entries
       of about 27 bits beside the price table. Listed as a miss
     - `make frames-review` (outside the sign-off bench; `signoff/pending`)
   * - Every long in lane 0, 128 clusters of eight shorts on one bucket's four longs, sent farthest first:
       1,025 cycles of ingest and at least six rebid queries a cluster
     - blocker
     - none found; listed as a miss
     - `make frames-review`
   * - A displacement chain started by the last new query: each link costs a rebid query's round trip in
       the auction tail
     - blocker
     - none found; listed as a miss
     - `make frames-review` (chains of 162 and 254 links)
   * - Three groups of four longs on the same four candidate positions, their shorts interleaved: each
       group's bids overwrite the others' slots, so the drop finds little
     - serious
     - none; the frame takes 4,019 cycles with 443 rebid queries, 77 under the limit
     - `make frames-review`
