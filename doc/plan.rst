Honolulu-DAF specification
==========================

Honolulu-DAF is the detection association and fusion engine of the front radar SoC. For each radar frame it
takes a long-range and a short-range sub-frame detection list, matches each short-range detection with at
most one long-range detection, and emits one merged list in which each matched pair is fused by
inverse-variance weighting and every other detection is passed on alone. It is built in ASAP7 at 933 MHz as
three levels: the top `daf_top`, the lane partition `daf_lane` (placed four times, `u_lane0` to `u_lane3`) and
the association partition `daf_assoc` (`u_assoc`). Ports and registers are in the interface note. This note
is the specification: the function, bit for bit, then clocking, resets, timing and floorplan.

Records
-------

A detection is a 64-bit record. Signed fields are two's complement.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 13:0
     - range r
     - unsigned, 1/32 m (0 to 511.97 m)
   * - 25:14
     - radial velocity v
     - signed, 1/16 m/s
   * - 36:26
     - azimuth a
     - signed, 1/16 degree (-64 to +63.94)
   * - 45:37
     - elevation e
     - signed, 1/8 degree
   * - 51:46
     - SNR
     - unsigned, 1 dB
   * - 54:52, 57:55, 60:58, 63:61
     - variance exponents er, ev, ea, ee
     - unsigned; the variance of the dimension is 2^x in its own unit

Below, rnd(x, n) is (x + 2^(n-1)) >> n with an arithmetic shift, which rounds half up, and clamp(x, lo, hi)
saturates. All arithmetic is on integers wide enough not to overflow before the clamp.

Frame sequence
--------------

The input is a stream of sub-frames, each a header beat and its data beats (interface note). A frame is a
long-range sub-frame followed by a short-range one, and it produces one merged list:

1. Long-range ingest. Record i of the sub-frame gets the long id i. Each record is propagated and corrected
   (below), and inserted into the hash. A record that finds its bucket full is emitted during ingest as a
   long-only record of the list being built (the output holds its latest beat, up to two records, until the
   list's next record or its end). We call this overflow.
2. Short-range ingest and queries. Record j gets the short id j. It is corrected, written to staging, and
   issued as a query. The auction runs while the records arrive, and ends when every reservation is back at
   the top (interface note), so no short waits in a retry context, the stack or the rebid queue.
3. Scan and merge. Every hash bucket is read. Each stored long record that has an owner is fused with the
   owner's short record and emitted as fused, and the short is marked. Every other stored long record is
   emitted as long-only.
4. Drain. Every short that is not marked is emitted as short-only, and the list ends with `mrg_last`.

After the `mrg_last` beat the stored long-range list is discarded (the hash is emptied). A header is not
taken while a list is being finished (steps 2 to 4 after the short-range sub-frame has ended), so every record
belongs to exactly one list. A header that ends the list before it (one that cuts a short-range sub-frame, or a
long-range header while a long-range list is stored) is taken at once and waits inside until that list's
`mrg_last` beat.

Unexpected input is handled as follows. Each case adds one to the input error count.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - a short-range sub-frame with no stored long-range list (after reset, or a second one after a frame)
     - merged against an empty long-range list: every short is short-only
   * - a long-range header while a long-range list is stored
     - the stored list is finished as if an empty short-range sub-frame had come (all its records long-only,
       then `mrg_last`), and then the new one is ingested
   * - `det_last` before `count` records
     - the sub-frame has the records received
   * - `count` records taken before `det_last`
     - further records and beats up to `det_last` are dropped
   * - `count` above 1,024
     - taken as 1,024, and records beyond are dropped
   * - a beat with `det_first` inside a sub-frame
     - the open sub-frame ends before it, and the beat is a header
   * - a beat without `det_first` where a header is expected
     - dropped

Input errors are counted once per event: each beat dropped where a header is expected, a sub-frame that
reaches its count before `det_last` (also a header of count 0 without `det_last`), a sub-frame cut by
`det_first`, a sub-frame ended by `det_last` before `count` records (a header with `det_last` and a count
above 0 among them), a count above 1,024 (on top of the others), and each
of the two order errors. Beats dropped after a core reset until the next header are not counted.

A list is open from its first header (a long-range one, or a short-range one with no stored list) to its
`mrg_last` beat, also while a stored long-range list waits for its short-range sub-frame. Overflow records
leave during long-range ingest, so a list can begin before its short-range sub-frame arrives, and a core reset
then cuts a list that has already begun. The velocity that moves the range is the measured one, before the
Doppler correction, and the interval and yaw rate of a short-range header are not used.

Ego motion and Doppler
----------------------

Long-range records are measured one interval before the short-range ones, so they are moved to the
short-range time. With the long-range header's interval dt, yaw rate y and ego speed s:

* r' = clamp(r + rnd(v dt, 11), 0, 16383)
* a' = clamp(a - rnd(y dt, 12), -1024, 1023)
* v' = clamp(v + rnd(s COS[k], 10), -2048, 2047), where k = min(|a|, 1024) >> 4 uses the measured azimuth

COS[k] = round(1024 cos(k degrees)) for k = 0 to 64, rounded half up. The correction makes the velocity
ground-relative, so that a stationary target shows 0 in both lists at any ego speed. Short-range records get
only the Doppler correction, with their own header's ego speed: r' = r, a' = a. Elevation, SNR and exponents
are unchanged. All later steps use the primed record, and the merged list carries it.

Cells, lanes and buckets
------------------------

The configuration gives a range cell shift cr (1 to 9) and an azimuth cell shift ca (1 to 6). A cell is
2^cr range steps by 2^ca azimuth steps. With u = a' + 1024 (0 to 2047):

* range cell R = r' >> cr, azimuth cell A = u >> ca
* lane = 2 (R mod 2) + (A mod 2)
* bucket = 16 ((R >> 1) mod 16) + ((A >> 1) mod 16)

Each lane holds 256 buckets of `HASH_WAYS` slots, one slot per way SRAM. Cells 32 apart in either direction
share a bucket. A bucket fills from way 0 in insert order, and long records are inserted in long id order.

A slot holds the record with its 10 cell bits replaced by the long id: range bits cr+4 to cr hold id bits 4:0
and bits ca+4 to ca of u hold id bits 9:5. Those cell bits are known from the lane and bucket (R mod 32 =
2 (bucket >> 4) + lane bit 1, A mod 32 = 2 (bucket mod 16) + lane bit 0), so the lane restores the record
exactly on every read.

Queries, distance and gate
--------------------------

A short record q is queried against the 2x2 block of cells nearest to it. With R and A its cells:

* R0 = R if bit cr-1 of r' is 1, else R - 1; A0 = A if bit ca-1 of u is 1, else A - 1
* the block is {R0, R0+1} x {A0, A0+1}, taken modulo 32

The block holds one cell of each lane, so each lane reads one bucket. Every stored record in that bucket is a
candidate, also one from a cell 32 away. For a short record s and a long record l, each difference is taken
on the primed records, and the cost is:

* dr = r_s - r_l, dv = v_s - v_l, da = a_s - a_l
* kr = max(er_s, er_l) + wr, kv = max(ev_s, ev_l) + wv, ka = max(ea_s, ea_l) + wa
* cost = min(65535, (dr^2 >> kr) + (dv^2 >> kv) + (da^2 >> ka))

wr, wv and wa are the configured weights (0 to 15). A candidate is gated, and becomes a bid option, when
cost <= gate. Long records outside the 2x2 block are never candidates, so the gate should lie within half a
cell of the query, which the default configuration gives for the workload.

Auction
-------

Bidders are shorts, objects are longs. Pairs are ordered by (cost, short id, long id), and the result is the
matching that takes gated pairs in that order whenever both are still free. It is the unique stable matching
of the order, so it does not depend on scheduling, and the model computes it this way. The engine reaches
it by deferred acceptance:

* A query brings the short's gated candidates, ordered by (cost, long id). The short bids on the first one
  above its floor (initially none).
* The bid reads the object's price entry (owner, cost, valid). It wins if the entry is free or (cost, short id)
  of the bid is below that of the owner. A winner writes itself as owner. The displaced owner, if any, is
  queued for a rebid with the floor (its cost, the long id). A loser is queued with the floor (its cost, the
  long id).
* A rebid is a fresh query of the short, with its record read back from staging, that considers only
  candidates above its floor in (cost, long id) order. Prices only fall, so no skipped candidate could be won.
* A candidate whose price entry is known to be held by a lower (cost, short id) is dropped from the set
  before the bid, for the same reason: the bid would lose.
* A short with no candidate left above its floor stays unmatched.

The price table has 1,024 entries of 32 bits: owner 9:0, cost 25:10, valid 26, zeros above. Entry of long id
n: bank n mod 4, word n >> 3, half (n >> 2) mod 2, written by the write mask. It is cleared at the start of
every long-range sub-frame, which takes 128 cycles on the write ports, hidden under ingest. Queries wait for
its end (`ctl_ready`), also after a long-range list too short to hide it.

The price table is four read-modify-write pipelines, one per bank, and each takes at most one bid a cycle.
The loop is three cycles: read address, read data compared with the bid after the bypass of the writes in
flight, write. Two bids on one entry always meet in one bank's pipeline, so a bid on an entry that the two
bids before it wrote sees their results.

The selection keeps, for each of the 16 candidate positions (lane and way), the latest first bid made from
that position: its long id, cost and short id. It forgets them while the table is cleared. A price entry is the
least bid ever made on it, so the entry of that long lies at or below the kept bid from then on. A candidate
whose long id is its position's kept one and whose (cost, short id) lies above the kept bid is dropped. The
slots are compared as the set arrives, which covers the queries three and more ahead. One cycle later the
candidates are compared with the bid of the query two ahead, and at the last compare level the cheapest one is
checked against the bid of the query just ahead. If the cheapest would lose to it, the second cheapest is bid
instead, with no next candidate, and a loss of that bid queues the short for a rebid when a third candidate
exists. A short left with no candidate ends unmatched. The drop and the check serve throughput only: the
rebids of a cluster's displaced owners, one a cycle, then each bid on the object that they will keep.

Two sources bid. The selection keeps the two cheapest candidates above the floor of each arriving set. The
first bid goes to its bank at once. A loser keeps its second candidate in one of `RETRY_CONTEXTS` retry contexts
in the association and bids on it in a cycle when that bank has no first bid, so its first loss costs no query.
At most one retry bids a cycle, the oldest first. The last eight first-bid winners with a second candidate keep
it as well, found by short id. An owner that a first bid displaces while its winner entry is kept takes a retry
context with that candidate, as a loser does. An entry goes when it is used, when its short wins a first bid
again, or when a retry displaces its short. A retry that loses while a third candidate exists, a loser that finds every retry
context taken, and every other displaced owner are queued for a rebid query with the floor of their last lost
or held object. Holding one candidate rather than the whole set keeps a context to about 40 bits. At most two
outcomes arise in a cycle (a first bid or an empty candidate set, and a retry), so the rebid queue takes up to
two entries a cycle. Returned reservations are counted in the association and leave one a cycle on
`rbd_credit`. The queue holds `REBID_SLOTS` entries, as many as there are reservations, so it can never
overflow.

The outcomes reach the queue through a stack of 14 entries. Owners displaced one after another by ever cheaper
bids (shorts of one cluster sent farthest first) then bid again cheapest first, and the later ones lose to it
instead of displacing it. The stack holds its entries while results of new queries (tag 1) arrive. A cycle
with a rebid result (tag 2) neither counts towards the wait nor ends it. Once three cycles have passed with no
result of either kind, the top goes to the queue every cycle until the next result of a new query. A push onto
a full stack starts a drain, and one entry goes to the queue in the same cycle. Costs are the floor costs of
the entries. The newest run of entries, in which each entry's cost lies below that of the entry beneath it,
stays at the top with every entry pushed during the drain, and the older entries go to the queue one a cycle,
newest first. A cluster that is still arriving therefore keeps its displaced owners until it is complete. When
the newest run fills the stack, the top goes to the queue and the drain sends the rest of the run below the
push, newest first.
When both outcomes arrive in one cycle, the retry's goes to the stack and the first bid's to the queue, so the
queue still takes at most two entries a cycle. Every entry of the stack holds its reservation, so the queue's
bound and the deadlock rule stand, and the auction has not settled while the stack holds an entry. With the
four retry contexts, the stack leaves 14 of the 32 reservations to the queries in flight, which is about the
number issued while one query's outcome comes back.

None of the drop, the check, the kept candidates or the stack changes the matching, which is the stable
matching of the order above. In any deferred acceptance a short bids on exactly the candidates it prefers to its
final object, so each bid of the engine is one of the model's, and a dropped or skipped candidate is never bid
on. A kept candidate is the next one above the floor that the displacement leaves. The engine's rebid queries
depend on the schedule. Neither count is compared with the model.

The rebid queue and the reservation rule of the interface note keep the auction free of deadlock: a new query
is issued only with a reservation, and every short that waits in a retry context or for a rebid holds one.

Merge
-----

A matched pair (s, l) is fused per dimension x of range, velocity, azimuth and elevation, with exponents e_s
and e_l. The more precise record is a: a = s, b = l if e_s <= e_l, else a = l, b = s, and d = e_b - e_a.

* x = x_a + rnd((x_b - x_a) RECIP[d], 12), RECIP = 2048, 1365, 819, 455, 241, 124, 63, 32
* fused exponent = max(e_a - 1, 0) if d <= 1, else e_a
* SNR = max(SNR_s, SNR_l)

RECIP[d] is round(4096 / (1 + 2^d)), the inverse-variance weight of b, and the result always lies between
x_a and x_b. For example, a range of 1,000 with exponent 1 and a range of 1,040 with exponent 3 give d = 2 and
1,000 + rnd(40 x 819, 12) = 1,008.

Output
------

Two records go in each beat, with their kinds. Fused records come from the scan, long-only records from
overflow and the scan, short-only records from the drain. The records of one list may come in any order.

Configuration and status
------------------------

The core's configuration (cell shifts, weights, gate) is written through the AHB-Lite registers and taken by
the core only between frames, after a commit (interface note). A core reset returns it to the defaults:

.. list-table::
   :header-rows: 1

   * - setting
     - default
   * - range cell shift cr
     - 6 (2 m)
   * - azimuth cell shift ca
     - 5 (2 degrees)
   * - weights wr, wv, wa
     - 2, 2, 2
   * - gate
     - 64

The figures of each list (cycles, overflow, fused, rebids, input errors) go to the status registers.
A list's cycle count runs from the cycle in which the header that opens it is taken to the cycle in which its
`mrg_last` beat is taken, both counted. For a header that ends the list before it, the count starts in the
cycle after that list's `mrg_last` beat.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - `core_clk`
     - 1.0718 ns (933 MHz)
     - the datapath at every level
   * - `fabric_clk`
     - 2.5 ns (400 MHz)
     - AHB-Lite slave and registers, top only

The two clocks are asynchronous. Either clock may run slower than its rate above, at any ratio to the other.
The modes are `func` and `shift`. In `shift` both clock ports carry the
100 MHz tester clock, `scan_en` and `scan_mode` are 1, and no chain mixes the two domains. Configuration
crosses from fabric to core, and status from core to fabric, each as a held register with a request and an
acknowledge through two-flop synchronizers (four-phase). There are no other crossings.

Resets
------

Each domain has its own active-low reset. Only control state is reset, by synchronous resets, since ASAP7 has
no scan flop with an asynchronous one.

* `core_rst_n` is asserted asynchronously and released through a two-flop synchronizer with asynchronous
  clear. The top registers the result once more for each partition, and each partition registers it again
  before use, so the reset tree never limits the clock. In `scan_mode` the synchronizer is bypassed and the
  pin drives the reset, so the tester controls it.
* `fabric_rst_n` is released on a `fabric_clk` edge by the SoC, as AHB requires of HRESETn, and is used
  directly as a synchronous reset. A synchronizer would hold the slave in reset in the first cycle after
  release and drop a transfer that the master issues then.

Each reset alone:

.. list-table::
   :header-rows: 1

   * - reset
     - in its own domain
     - seen from the other domain
   * - `core_rst_n`
     - `det_ready` and `mrg_valid` fall at once. Every list, the stored long-range list, the auction and all
       counters are dropped, and the configuration returns to the defaults. After release the engine drops
       beats until a header
     - registers stay readable and writable. A commit waits until the core is out of reset, and is then taken.
       The status registers keep their last values. Software commits again after a core reset
   * - `fabric_rst_n`
     - all registers return to their reset values, and a request in transfer is withdrawn; the held commit
       register is not reset, so the core never sees it change while a request may still be seen
     - the core keeps running with its configuration. A status snapshot that the fabric has not copied when
       its reset begins is sent again after the reset. One that it has copied may be lost, and the `STS_`
       registers then read their reset values until the next list ends

Minimum lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what it must clear
   * - `core_rst_n`
     - 16 `core_clk` cycles and 4 `fabric_clk` cycles, whichever is longer
     - two synchronizer stages, two pipelined copies and one stage at every control flop (6 cycles), and the
       fabric side's view of the core's request and acknowledge: the fabric sees a withdrawn request after
       two `fabric_clk` stages, and its acknowledge falls back through two `core_clk` stages
   * - `fabric_rst_n`
     - 4 `fabric_clk` cycles and 8 `core_clk` cycles, whichever is longer
     - the fabric registers (1 cycle), and the core's view of the withdrawn request: two `core_clk` stages, the
       acknowledge's fall, and two `fabric_clk` stages back

Both together have the longer of the two minimums. No port accepts a transfer while the logic behind it is in
reset: `det_ready` and `mrg_valid` are low through a core reset and for 8 cycles after it, and AHB accesses are
always answered by the fabric side.

Pipelines and throughput
------------------------

Query issue to a candidate set registered in the association, without contention, must be at most 10
cycles. The design takes six:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - dispatcher output (top)
   * - 1
     - lane input
   * - 2
     - SRAM address and enable (captured by the SRAM)
   * - 3
     - SRAM data, restored record and differences
   * - 4
     - squares
   * - 5
     - shifts, sum, gate compare, lane output
   * - 6
     - association input: the candidate set

Every lane has the same latency, so the four parts of a candidate set arrive together, and an assertion in the
top checks it. The requirement allows 10 cycles, but the frame budget does not allow all of the difference:
with the candidate set delayed in simulation, the workload frame took 4,094 cycles at 9 cycles of latency and
4,146 at 10, above the 4,096 limit. At most three cycles can therefore be added to this pipeline. The project's
latency check measures every query of the workload and auction runs (6 cycles in each). The price read-modify-write closes in three cycles, and an assertion in the association checks
that two bids on one entry in consecutive cycles see each other.

The workload is 1,024 short against 1,024 long detections, with four gated candidates a query on average. The
4,096-cycle limit applies to every such frame, whatever its scene and the order of its records.
The budget from the long-range header to the last merged beat, with each phase as measured on the workload
scene's four frames:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - long-range header and 512 data beats, one insert a lane a cycle, to the last insert
     - 513 to 1,024 (workload 647 to 669)
   * - price table clear
     - hidden under ingest
   * - short-range header, then 1,024 queries and the rebid queries at one a cycle, with the slots that wait
       for a reservation, to the last new query
     - 1,025 + the rebid queries issued by then + about 20 (workload 1,709 to 1,797)
   * - auction tail (the last rebids and retries), to the first scan request
     - about 70 to 110
   * - scan of the 256 bucket rows, about 3.5 cycles a row (four scan credits round a loop of about 14
       cycles), with at most one merged record a cycle
     - about 900 to 940, at least one cycle a stored record (1,036 with 1,024 stored)
   * - flag pass (64 cycles), then the drain at one staging word a cycle for each pair with an unmatched short,
       and the last beats
     - about 430 to 450
   * - total
     - 3,803 to 3,914 on the workload, against 4,096

On the workload scene the model finds about 2,500 bids, 1,700 losses, 350 displacements and 500 matched shorts
a list, and the engine issues 703 to 792 rebid queries. The `STS_ASSOC` rebid figure is a measurement and is
not compared with the model.

Every rebid query takes the one query slot a cycle that new queries use, so the frame grows with them. The
drop and the check remove the bids that would lose on objects held by cheaper owners, the kept candidates
let an owner displaced just after its win bid again without a query, and the stack sends the displaced owners
of a cluster that arrives in falling cost order cheapest first, once the cluster is complete. The bench run
`frames` holds frames of the workload's size and mean density built against these mechanisms, and each must
take at most 4,096 cycles:

* clusters of four shorts and four longs in either order, and four longs gated by every short in three orders
* radar frames with the shorts sorted by falling range
* a frame whose last four shorts start four chains of 64 displacements after the last new query, when the
  stack must send each displaced owner on at once
* 16 clusters of 16 shorts against 16 longs, with the shorts of each cluster in falling cost order, sent
  before or after the other 768 shorts
* four longs of one price bank gated by every short, at one position and in twelve groups of falling cost
* every long in lane 0, with clusters of four shorts sent farthest first

The limit is still missed by three classes of frame, which the bench run `frames_review` holds (`make
frames-review`, outside the sign-off bench). In each, displaced owners need rebid queries that no kept
candidate or stack order removes:

* 256 clusters of four shorts against four longs whose shorts arrive round robin, every cluster's farthest
  short first, so each displacement comes 256 queries after the owner's win: 4,506 cycles with 1,536 rebid
  queries
* every long in lane 0 (1,025 cycles of ingest) with 128 clusters of eight shorts on one bucket's four longs,
  sent farthest first: 4,181 cycles with 768 rebid queries
* a chain of displacements along a rail that the last new query starts, in which each link costs a rebid
  query's round trip of about 17 cycles in the auction tail: 5,908 and 7,542 cycles for 162 and 254 links

Floorplan
---------

The outline is an L: the bounding rectangle less its north-east quarter, which holds the safety island's
lockstep MCU. The three remaining quadrants are equal. The partitions are hardened once each, and the lane is
placed four times in two orientations (R0 and MX), mirrors only, since a rotation would turn the partition's
routing layers across their preferred direction.

`HASH_WAYS` stays at 4. The first synthesis gave 22,993 lane cells at four ways, the nearest of 3 to 6 to the
21,000 planned (three ways would give about 18,000, five about 28,000). The workload's overflow weighs the
other way: the model gives 427 to 437 overflow records a list at four ways, 354 to 369 at five and 290 to 310
at six, with 3.8, 4.4 and 5.0 gated candidates a query. At this density about a fifth to two fifths of the
long records overflow at any width the cell count allows, as the review expected, so the cell count decided.

The sizes from synthesis and the floorplans:

.. list-table::
   :header-rows: 1

   * - level
     - cells and macros
     - utilization
     - outline
   * - `daf_lane`
     - 22,993 cells, 4 x 702 um^2 SRAM
     - 53%
     - 144.288 x 77.760 um
   * - `daf_assoc`
     - 34,503 cells, 4 x 281 um^2 register file
     - 52%
     - 118.368 x 118.800 um
   * - `daf_top`
     - 22,570 cells of its own, 2 x 1,404 um^2 SRAM
     -
     - 309.744 x 432.000 um bounding, 133,809 um^2 (run S3), quadrants 154.872 x 216.000 um

The association is 1.7 times its planned size, mostly registers: the scan result slots, the rebid queue, the
staging wait buffer and the candidate set. The frame-rate repair and the mend of the dense frames (the bid
slots, the kept winners' candidates and the outcome stack) came after its outline was fixed, and took it to
44,903 cells and a 62.6% start in the same outline. Its larger outline moved the staging SRAMs from under it to the
south edge, under the `mrg_` pins. The quadrant height is set by the south-east stack: a 28.08 um south strip,
`u_lane3`, a 4.32 um back channel, `u_lane2` and a 28.08 um notch strip. Each strip carries one lane's 576
ports west. M4 (48 nm pitch) and M6 (64 nm, less 7% under the top's M6 straps) give 35.4 horizontal tracks a
micron, so 28.08 um holds 993 tracks and a lane fills 58% of them.

* The lane's pins are on one long edge, south in R0. Its SRAMs stand along the opposite edge with their pin
  edges toward the logic, and each way's distance pipeline sits between its SRAM and the pin edge.
* North-west quadrant: `u_lane0` at its south end and `u_lane1` north of it, both R0, so `u_lane0`'s pins face
  the association. `u_lane1`'s bus crosses the channel and runs south over `u_lane0` on M7.
* South-east quadrant: `u_lane2` at its north end in MX, its pins facing the strip along the notch's south
  edge, and `u_lane3` south of it in R0, its pins facing a strip along the die's south edge. That strip is not
  bound by the 12 um channel, so the two south-east lanes do not share one channel for about 1,000 port wires.
* South-west quadrant: `u_assoc` at its north-east corner, against the notch's corner. The input path sits near
  the `det_` pins (south edge, west half), staging and the output packer near the `mrg_` pins (south edge,
  east half), and the AHB block at the west edge with the `ahb_` pins.
* Plain channels between partitions are at most 12 um. The notch edges carry no pins. `core_clk` enters on the
  south edge and `fabric_clk` on the west.

Layers are M1 to M6 in the partitions and M1 to M7 for signals at the top, with M8 and M9 for power. The
partitions' grids end in M6 straps, their supply pins, which the top joins with M7 straps under its M8 and M9
meshes. The static drop limit of 3% a rail is shared: 0.75% within each partition and 2.25% at the top, since
the drops add. For IR each 256x64 SRAM draws 5 mW, each 128x64 register file 4 mW and each 256x128 SRAM 8 mW.
At the top each partition instance draws its own run's power (SRAM figures plus logic at the workload's
activity), so the top's share is judged with all the current that flows through its grid.

The top's grid has M7 straps of 0.288 um at a 2.7 um pitch for each VDD and VSS pair, and M8 and M9 meshes of
2 um straps, the widest the rules allow, at a 7.2 um pitch. Where a row's rails end more than 4 um from an M5
strap, beside a macro's halo or at the die's edge, an M5 strap crosses them there and lands on the M6 straps. The SoC feeds it at M9 points 43.2 um apart on each
rail, VDD and VSS staggered by 21.6 um, each feed a 16 um pad over an M9 strap; the analysis feeds that strap at
five points 3.2 um apart under the pad, and the integration notes repeat this pitch. A grid fed at every strap
would show no drop and prove nothing. The core grid stops 1.56 um from a macro, inside the 2.16 um halo of its
rows, so that the last rail of a channel lies under the M5 straps.

Top-level transit. A candidate bit leaves a lane's output register and enters the association's input
register, so the whole cycle less clock-to-output, setup and uncertainty is available to the wire:
1,072 - 50 - 30 - 32 leaves about 960 ps. With the kit's M5 to M7 figures (12 to 19 ohm/um, 0.15 to 0.19 fF/um)
a repeated wire costs about 0.6 ns/mm at the slow corner, so the longest lane-to-association route, about
0.26 mm from `u_lane1` over `u_lane0`, takes about 155 ps. By the maximum repeated length for a target delay in
the flip-flop and repeater planning paper (section 3.1), 960 ps allows about 1.6 mm, six times the distance,
so no pipeline flop is planned on the transit. A stage would be added to all four lanes alike only if flat
timing demands it.

SLVT cells are at most 28% of the cells at every level. Every SRAM view is typical only and is timed with a
10% derate, so figures that rest on them are estimates.

RTL freeze
----------

The RTL is frozen at commit 83a0e90. Its last changes gave each lane's part of an association scan slot a clock
gate of its own. One gate for a slot's 1,184 flops was clocked too early and its registers ended 86 ps from
the mean register clock (sign-off run R6). A gate for each of a slot's 16 candidates then gave 64 gated trees
whose clock nets the partition's global route could not fit (runs R8, R9). Later RTL changes need a reason
from a report, a review or a failing test, named in the commit.
