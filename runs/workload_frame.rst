Workload frame cycles
=====================

The bench's workload run sends four back-to-back frames of 1,024 short against 1,024 long detections with the
consumer always ready. The limit is 4,096 cycles a frame.

.. list-table::
   :header-rows: 1

   * - RTL
     - worst frame
     - note
   * - 9c99a13
     - 6,012
     - header taken before the previous list ended; a duplicated record
   * - 41a0f8b (B1)
     - 5,123
     - lists exact; overflow buffer 8 -> 14 entries, drain buffer 2 -> 3
   * - 320c25e (B2)
     - 3,925
     - per-bank price pipelines, retry of the second candidate; frames 3,831 to 3,925

Frame 0 at 41a0f8b, by phase:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - long-range ingest
     - 654
   * - short-range ingest and auction (1,024 queries, 1,899 rebid queries)
     - 2,860
   * - issue tail and settle
     - 127
   * - scan
     - 904
   * - drain
     - 439
   * - total
     - 4,993

The auction is the cause. Every loser was queried again through the lanes, one bid a cycle, so a list of
about 2,500 bids took about 2,900 query cycles. The model shows that the number of bids does not depend on the
schedule, so the fix is to serve losses without a query and bid more than once a cycle: per-bank price
pipelines and retry contexts in the association (specification, Auction). The change was reviewed before it
was built.

After the change (B2) the association's query phase fell from about 2,975 to about 1,823 cycles in its own
unit run, the rebid queries from 1,899 to 749 a list, with 1.31 bids a cycle. The bench prints::

    frame 3: 3925 cycles
    FIGURE frame_cycles 3925
    gated candidates per query: 4.10 (4203 over 1024 queries)
    overflow records: 406

The margin is 171 cycles. The association after this change is over its cell limit (41,318 against 40,050 in
the size check) and misses placed timing by 170.9 ps on the scan credit's ready paths; both are open.

Query latency (L1)
------------------

`make latency` measures every query that the top issues to the lanes, from the dispatcher's output to the
cycle in which the association holds the full candidate set. The workload run issued 7,172 queries
(3,076 of them rebids) and the auction run 2,133; each took exactly 6 cycles, against the limit of 10.
With the candidate set delayed in a copy of the RTL, the workload frame grew to 4,094 cycles at 9 cycles of
latency and 4,146 at 10, so only three cycles can be added before the frame budget is missed. The copy
delayed by 5 cycles fails the check at 11 cycles (`make latency-bad`).

Frames of other scenes (B3, B4)
-------------------------------

The limit was read as holding for every frame of 1,024 against 1,024 records at four gated candidates a
query, whatever its scene and the order of its records. Two bench runs outside the sign-off bench send such
frames (`make frames`, `make frames-dense`), on the RTL of this revision:

.. list-table::
   :header-rows: 1

   * - frame
     - cycles
     - rebid queries
   * - 256 clusters of four longs and four shorts, shorts farthest first (B3)
     - 4,238
     - 1,536
   * - the same, shorts nearest first (B3)
     - 3,199
     - 512
   * - four longs gated by every short, random, farthest-first and nearest-first order (B3)
     - 4,351, 4,409, 4,334
     - 1,032, 1,059, 1,022
   * - 16 clusters of 16 shorts on 16 longs, shorts worst first, the other 768 shorts after or before (B4)
     - 5,288, 5,416
     - 1,920

Every list agrees with the model, and `STS_CYCLES` agrees with the bench's count in every frame. Both runs
end FRAMES FAIL. Each displaced owner is queried again in the slot that new queries use, so the cluster frame
with its shorts farthest first spends 1,536 cycles on rebid queries, against 512 nearest first.

The price table adds a bound that no schedule removes. A bank takes one bid a cycle, and the bids of a list do
not depend on the schedule. Four longs of ids 0, 4, 8 and 12 in one bucket, gated by all 1,024 shorts, give
4,090 bids, every one in bank 0, so the auction cannot settle before about cycle 4,620. The fault stays open
in the design review, and both runs stand in `signoff/pending`.
