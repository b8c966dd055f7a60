Honolulu-DAF verification plan
==============================

The engine is verified at the top by one self-checking testbench, `tb/daf_tb.sv`, which is written from the
specification and the interface note. The partitions are tested where they stand, inside the top. Expected
merged lists come from the bit-accurate reference model, `model/daf_model.py`, which writes each run's scene
and results into `tests/cases/`. The bench drives the scene, collects every merged list, and compares each
list with the model's as a multiset of (kind, record) pairs, since the order within a list is free.

Case files
----------

`python3 model/gen_cases.py` writes every case. The files are generated and are committed with the generator.
Each run NAME has three files, all read by `$readmemh` with one value a line:

.. list-table::
   :header-rows: 1

   * - file
     - line format
   * - `NAME.meta.hex`
     - 32-bit words: 0 number of input beats, 1 number of expected lists, 2 number of expected records,
       3 `CELL`, 4 `WEIGHT`, 5 `GATE` (register values to commit before the first beat), 6 expected overflow
       records in the last list, 7 expected gated candidates of first queries in the last list, 8 number of
       beats of the check frame (0 if the run has none), 9 to 11 `CELL`, `WEIGHT`, `GATE` of the second
       configuration, 12 number of records expected from the check frame under the defaults, 13 under the
       first configuration, 14 under the second
   * - `NAME.stim.hex`
     - 132 bits (33 hex digits) a beat: bit 131 apply a core reset before this beat, bit 130 apply a fabric
       reset before this beat (`error_irq` only, else 0), bit 129 `det_first`, bit 128 `det_last`, bits 127:0
       `det_data`
   * - `NAME.expect.hex`
     - 84 bits (21 hex digits) a record: bits 83:68 list number (0 first), bits 67:66 reserved (0),
       bits 65:64 kind, bits 63:0 record. Records are grouped by list number in ascending order

Runs that test whole configurations (`reset_length`) have a short check frame, `NAME.check.hex` in the
stimulus format, and its expected list under each configuration in the expected format with list number 0:
`NAME.check_default.hex`, `NAME.check_first.hex` and `NAME.check_second.hex`. The three differ, so the bench
can tell which configuration the core used.

A list with no records appears in the count of lists but has no record lines. A run has at most 16,384
beats, 64 lists and 16,384 expected records, and a check frame at most 64 beats. Lists are numbered in the order
in which their `mrg_last` beats leave the engine.

At a beat with the reset flag the bench waits until every list before it has ended, applies a core reset of
at least the minimum length while the beat is held valid, releases it, commits the configuration again, and
goes on from that beat. The model computes the lists after the reset as a fresh engine that receives the beats
from the flagged one on, so a sub-frame that the reset cut is dropped up to the next header. A list that the
reset cut off is not in the expected file, and the bench drops it as a consumer does when it sees
`mrg_first`.

Runs
----

The sign-off bench holds twelve runs, at most, under 40 seconds together in Verilator. At the top it holds
the twelve runs below from `workload` to `frames`, and at the lane and the association the same less
`error_irq`. `frames_review` runs outside it (`make frames-review`), since four of its six frames take longer
than 4,096 cycles. Each run names the review cases it covers.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - `workload`
     - four back-to-back frames of 1,024 short against 1,024 long detections, four gated candidates a query on
       average, non-zero ego speed and yaw with stationary targets that must fuse, consumer always ready.
       Prints each frame's cycles and its `STS_CYCLES`, rebid and fused figures (the last two from `STS_ASSOC`),
       checking the cycles and the fused count, then `FIGURE frame_cycles N` (largest over the frames), the mean
       gated candidates a query and the overflow count, read from the status registers
   * - `overflow`
     - buckets filled past `HASH_WAYS`, a flood frame whose returns arrive faster than the output takes them
       while `mrg_ready` is held low in spells, so that the top's overflow buffer runs full many times,
       overflow records checked list by list in a sustained run, and a range-sorted long list that puts both
       records of many beats in one lane
   * - `auction`
     - equal costs, rebid chains, and a dense cluster in which each short displaces the previous owner, so
       the reservations run out and the dispatcher must wait. Before the dense cluster, a frame in which
       four displaced owners fill the rebid stack and the first must then win a long of equal cost and a
       higher id, in which a loser's retry in every first-level pair of the selection bids at an odd cost
       against a rival one below it, and in which, in every lane and way, a short must displace an owner whose
       entry the association keeps at cost 36 (bit 5 set) with a bid of 25. Then the `winners` and `drain`
       cases without a reset, each judged on an exact rebid count: owners displaced while their next
       candidate is kept, in each of the eight entries of the table and after a retry of another short has
       taken a free long, must retry without a query (9 rebid queries), and older stack entries must leave
       when a push finds the stack full, ahead of a newer run that contests their longs (15)
   * - `merge`
     - both shorts of one staging word fused from one bucket, and unequal exponents of every difference 0 to
       7 in each dimension; then the `distance` case: a pair found through the cell 32 cells away whose cost
       saturates, and a pair whose distance terms carry into bit 10 of the sum, both just outside the gate;
       then the `datapath` case (costs at the saturation edge in each way, six inserts into every bucket
       index, losers whose second candidate is owned, so no rebid may be counted) and the `saturation` case
       (saturated candidates under a gate of 65,535, ordered by long id)
   * - `order`
     - two long-range lists in a row, a short-range list with no stored long list, two short-range lists
       after one long list, a count that disagrees with `det_last`, and `det_first` inside a sub-frame. Then
       the `empty` case without a reset: an empty short list against a stored long list, both lists empty,
       single-detection sub-frames
   * - `stalls`
     - random gaps on `det_valid` and random `mrg_ready`, from a seed
   * - `core_reset`
     - a core reset alone in mid-traffic (inside a long-range and inside a short-range sub-frame, with the
       next beat held valid), and a beat offered in the first cycle that `det_ready` is high
   * - `fabric_reset`
     - a fabric reset alone in mid-traffic, an AHB write in the first cycle after `fabric_rst_n` rises, read
       back, and AHB accesses during a core reset
   * - `reset_length`
     - both resets at their minimum lengths, alone and together, after random traffic, and in each cycle of a
       commit transfer. After each, a short frame shows that the core runs with the old, the new or the
       default configuration, whole, and never a mix
   * - `config`
     - a commit during a frame, which takes effect for the next frame only
   * - `error_irq`
     - `IRQ_STATUS` bit 2 against the core's previous snapshot, in three cases from both resets: an error after
       a core reset that leaves `STS_FRAMES` errors unchanged (0x5), a clean list after a core reset with three
       errors held from before it (0x1), and a clean list after a fabric reset with two errors counted by the
       core (0x1). `IRQ_STATUS` is cleared before each judged list
   * - `frames`
     - 21 frames of 1,024 against 1,024 records at about four gated candidates a query, from five cases played
       in turn, each on its own configuration. The `frames` case has five frames in which every short gates
       exactly four longs: 256 clusters of four longs and four shorts (shorts farthest first, then nearest
       first), and four longs gated by every short (shorts in random, farthest-first and nearest-first order).
       The `frames_spread` case has the cluster frame with each cluster's longs spread over the sub-frame (three
       times farthest first, once nearest first) and the shared frame with every other long in one lane (in the
       same three orders). The `frames_sorted` case has three road frames with the shorts by falling range and
       the longs by rising range. The `frames_tail` case has one frame whose last four shorts each start a chain
       of 64 displacements, which runs after the last new query. The `frames_dense` case has five frames. In
       two, all candidates lie in 16 clusters of 16 shorts against 16 longs with distinct costs, the shorts of
       a cluster in the order that displaces the most owners, and 768 shorts that gate nothing are sent after
       the clusters and then before them. In two more, every short gates the same four longs of price bank 0
       (ids 0, 4, 8 and 12), from one velocity and then from 12 velocities sent in falling cost order. In the
       last, every long is in lane 0, so ingest takes two cycles a beat, and 256 clusters of four shorts
       against four longs have their shorts farthest first. Printed and judged as `workload`, and
       `FIGURE frame_cycles` is the largest of the 21 frames, and fails above 4,096 cycles in any frame.
       `make frames` runs it alone, and `make frames-dense` the `frames_dense` case alone, printed and judged
       as `workload`
       of 64 displacements, which runs after the last new query. Printed and judged as `workload`, and
       `FIGURE frame_cycles` is the largest of the 16 frames, and fails above 4,096 cycles in any frame.
       `make frames` runs it alone
   * - `frames_dense`
     - five frames of 1,024 against 1,024 records at four gated candidates a query. In two, all candidates lie
       in 16 clusters of 16 shorts against 16 longs with distinct costs, the shorts of a cluster in the order
       that displaces the most owners, and 768 shorts that gate nothing are sent after the clusters and then
       before them. In two more, every short gates the same four longs of price bank 0 (ids 0, 4, 8 and 12),
       from one velocity and then from 12 velocities sent in falling cost order. In the last, every long is in
       lane 0, so ingest takes two cycles a beat, and 256 clusters of four shorts against four longs have their
       shorts farthest first. Printed and judged as `workload`. `make frames-dense` runs it outside the
       sign-off bench with the same limit
   * - `frames_review`
     - six frames of 1,024 against 1,024 records at four gated candidates a query, on the default
       configuration. 256 clusters of four shorts and four longs whose shorts come round robin, farthest first.
       Every long in lane 0, with 128 buckets each gated by eight shorts sent farthest first. Displacement
       chains of 162 and 254 links along a rail, started by a short sent last. Runs of 17, 19, 24 and 32
       shorts, each cheaper on four longs than the one before, longer than the outcome stack. Three groups of
       four longs on the same four candidate positions of lane 0, over every price bank, whose later shorts
       never beat the owners. Printed and judged as `workload`

Every run also checks the input error count in `STS_FRAMES` against the bench's own walk of the sub-frame
rules, before each core reset and at the end, and holds the rebid figure in `STS_ASSOC` between a lower bound
that the `auction` case forces (its displacements) and the gated candidates less the fused records.
Outside `error_irq` these runs never clear `IRQ_STATUS`, so they check only that bit 2 is set after a list
with input errors. That it stays clear when the count has not changed since the core's previous snapshot is
checked in `error_irq` alone, and a core reset during a snapshot transfer and a saturated count are not
covered.

Assertions in the RTL: every query's four lane results arrive together, at most 10 cycles after issue (top);
two bids on one price entry in consecutive cycles see each other (association).

Project checks outside `signoff`
--------------------------------

A scan shift simulation through every chain of the final netlists, a four-state Icarus simulation in which no
control output is unknown after reset, flat timing across the levels, the time that `scan_en` needs ahead of
the tester's clock edge at each level, and the floorplan and scan targets (utilization, channels, SLVT share,
pin sides, macro orientation, routing layers and chains).
