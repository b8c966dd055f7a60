Dense frames (T6 to T14, B8, B9, R31 and later)
===============================================

After the frame-rate repair three classes of frame of the workload's size and density still missed the
4,096-cycle limit (`frames_dense`, run B6): 16 clusters of 16 shorts against 16 longs with each cluster's
shorts in falling cost order (4,870 and 5,033 cycles), four longs of price bank 0 gated by every short (5,435
and 5,526) and every long in lane 0 with clusters of four sent farthest first (4,408). This record covers the
trials that chose the mend, the bench runs that judge it, the association's layout run and the sign-off of
every level.

Cause
-----

Each displaced owner, and each loser whose retry also lost, needs a rebid query in the one query slot a cycle.
Three limits of the repair made those queries grow:

* Each bank kept only the entry its latest bid left, so a query could drop at most one candidate a bank. With
  all four longs in bank 0, nearly every short bid, lost, retried and then needed a rebid query.
* The four-entry first-bid stack sent its oldest entry on when a push found it full. A cluster of 16 shorts in
  falling cost order pushes 15 displaced owners, so most of them bid again worst first and displaced each
  other once more.
* Retry outcomes went past the stack to the queue, and an owner displaced right after its win had no candidate
  left, so every displacement cost a query even when the owner's next object was known a cycle earlier.

Trials
------

Each trial is the bench (Verilator) built with a variant of the association's RTL, not kept in the tree, run on
`frames_dense`, the `frames` cases and the workload. Cycles are per frame, and the dense columns are the two
cluster frames, the two bank-0 frames and the lane-0 frame.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - dense frames
     - `frames`, largest
     - workload, largest
   * - B6
     - repair run's association
     - 4,870 5,033 5,435 5,526 4,408
     - 3,942
     - 3,921
   * - T6
     - 16-entry stack for both outcomes, held while new queries arrive, drained when full
     - 5,002 5,011 5,318 5,427 4,491
     - 3,965
     - 3,952
   * - T7
     - T6 and a bid slot per candidate position, with the check against the bid just made
     - 4,902 4,892 3,396 3,456 4,410
     - 3,931
     - 3,932
   * - T8
     - T7, and entries pushed during a drain wait above the ones it sends
     - 4,166 4,157 3,396 3,456 4,136
     - 3,931
     - 3,920
   * - T9
     - T8, and the newest run waits too
     - 4,284 4,294 3,396 3,456 4,132
     - 3,931
     - 3,933
   * - T10
     - T9 and the next candidates of the last four first-bid winners
     - 4,107 4,083 3,396 3,457 3,771
     - 3,931
     - 3,914
   * - T11
     - T10, and rebid results neither count as quiet nor end it
     - 4,075 4,082 3,396 3,456 3,835
     - 3,931
     - 3,990
   * - T12
     - T11 with a 14-entry stack
     - 3,622 3,610 3,396 3,455 3,746
     - 3,931
     - 3,923
   * - T13
     - T12 with eight kept winners
     - 3,622 3,610 3,396 3,455 3,746
     - 3,931
     - 3,914
   * - T14
     - T13 with the drops moved for timing and the outcomes registered before the stack
     - 3,622 3,611 3,396 3,455 3,747
     - 3,995
     - 3,914

The slots alone mended the bank-0 frames. The clusters of 16 needed the stack to hold a whole cluster, which
parking and the quiet rule gave only together: in T8 the stack drained while rebids stopped new queries and
released the next cluster's first owners early. A 12-entry stack left the cluster frames at 4,246 and 4,278
cycles, 15 entries gave 3,622 and the workload 3,937, and 16 entries 4,082, because the held entries then
left too few reservations for the queries in flight. T13 was laid out first (R31a below) and missed setup at
placement by 141 ps, on the drop one cycle after arrival ahead of two compare levels. T14 makes the same
drops in three places (against the slots at arrival, against the bid two ahead beside the first stage-one
level, and the cheapest against the bid just made beside the last level), with the same frames, and it
registers the outcomes before the stack, whose push decision fanned out to all 14 entries (-2.6 ps at
placement before the register). The register adds a cycle to each link of a displacement chain after the last
new query, so the `frames_tail` frame went from 3,931 to 3,995 cycles.

Flow synthesis of the association grew from 5,713.7 um^2 (37,189 cells, R23) to about 6,830 um^2 (44,903 cells
in T14), mostly the 16 slots, the kept winners, the larger stack and the wider keys: 1,409 flops more.

Bench runs (B8, B9)
-------------------

The `frames_dense` case joined the `frames` run as its fifth case, so every level's sign-off bench judges its
five frames. Built against B6's association the run fails (`FRAMES FAIL: largest frame 5526 cycles, above
4096`), and on T14 it passes with 21 frames, the largest the `frames_tail` frame at 3,995 cycles (B8). The
`auction` run now also plays the `winners` and `drain` cases, which hold the rebid count at exactly 9 and 15,
and catch three mutants of the new logic that the bench had let through.

The review of the mend (design review, last table) described frames that its mechanisms would not help. They
were built into the case `frames_review` and measured on T14 (B9, `make frames-review`, outside the sign-off
bench). Every list agrees with the model.

.. list-table::
   :header-rows: 1

   * - frame
     - cycles
     - rebid queries
   * - 256 clusters of four, shorts round robin, farthest first
     - 4,506
     - 1,536
   * - every long in lane 0, 128 clusters of eight farthest first
     - 4,181
     - 768
   * - displacement chain of 162 links after the last new query
     - 5,908
     - 162
   * - chain of 254 links
     - 7,542
     - 254
   * - runs of 17 to 32 falling owners, longer than the stack
     - 3,208
     - 94
   * - three groups of four longs on the same four positions
     - 4,019
     - 443

The runs frame fills the stack with one run four times, the state that the review found unstated, and every
record comes out right. The first, second and chain frames stay as misses in `signoff/pending`.

Layout run of the association (R31a to R31e)
--------------------------------------------

Only the association's RTL changed, not its ports, so it was laid out again from synthesis at its frozen
outline, at eight threads. Flow synthesis gave 44,903 cells (6,810.5 um^2), and the floorplan 8,770.6 um^2 of
cells and macros, 62.6% of the core (R23: 54.0%). Global placement raised its target density from 0.62 to
0.71 by itself, since the cells no longer fit at 0.62.

* R31a (T13's RTL) missed setup at placement by 141 ps (TNS -151.5 ns) on the selection's stage one, from
  `stage_one_sid` through the drop and two compare levels to `stage_two_second_key`. It was stopped in the
  clock tree's repair, at -109 ps.
* R31b (T14's RTL) placed at +6.8 ps and built its tree at -0.7 ps. After the global route's repair (1,021
  hold buffers at the scan slots' candidate registers) the incremental route ran 55 minutes in the maze
  router and was stopped.
* R31c routed the repaired placement afresh (`GRT_FRESH_AFTER_REPAIR`): it ended after 100 iterations with
  47 gcells one track over on the horizontal layers in the north-east corner, under the candidate ports,
  while M6 carried 28% of its tracks over the block.
* R31d kept 15% of M6's tracks back instead of 25% (`GRT_TOP_ADJUSTMENT`). The global route ended with no
  overflow (setup +0.2 ps, hold -4.0 ps on one endpoint, 864 hold buffers), and the detailed route with no
  violation in 28 minutes. The ECO's incremental global route of every destroyed wire then stopped with
  GRT-0232 (congestion too high).
* R31e ran the ECO with a fresh global route (`ECO_FRESH_GROUTE`), as the top's rounds do.
* R31f ran the ECO with only its touched nets routed again (`ECO_REROUTE=touched` on the command line, not
  committed). Its global route ended, and the detailed route had 14,972 violations after its first iteration
  when the session stopped, so it gave no database.

Layout from an empty build folder (R33, R31g to R31l)
-----------------------------------------------------

The build machine was replaced, so every level was built again from the repository with an empty build folder,
each at its pinned thread count: the lane at 6, the association at 8.

* R33: the lane's flow to its views in 51 minutes, and its sign-off (`signoff run`, `-j 6`): SIGNOFF PASS, 29
  checks, with every recorded figure equal to run R32's (setup +16.7 ps, hold +9.4 ps, 3,236.3 um^2).
* The association's stages up to the detailed route gave R31d's figures again: placement +6.8 ps, tree
  -0.7 ps, global route setup +0.2 ps and hold -4.0 ps with 864 hold buffers, and a detailed route with no
  violation (42 minutes, beside the lane's sign-off).
* R31g and R31h ran the ECO with only its touched nets routed again (`ECO_REROUTE=touched`), with the setup
  margin of 25 ps and of 10 ps. The repair was small: 254 cells added or resized and 569 nets taken up at
  25 ps (15 repair buffers, 120 resized for setup to +25.1 ps, 98 hold buffers), 179 cells and 374 nets at
  10 ps. About a minute into the detailed route's first iteration each stopped with DRT-1231 on
  `u_scan.g_slot[2].g_lane[0].lane_record[238]/SE`, whose net no round had touched. The ECO read the pin's
  name from its session log, which is written in blocks and did not yet hold that line, so it took up every
  one of the 54,288 signal nets, as in R31d. Both were stopped.
* R31i read the pin from the router's own output (`utl::teeStringBegin`) and took up that one net. The second
  `detailed_route` of the session began with 5,531 violations at 10% of its first iteration and ended it with
  35,516; after six iterations 10,649 were left (the stage's own route: 24,303 after its first, 90 after its
  eighth). It was stopped.
* R31j routed on from the same point in a session of its own, as the flow now does after DRT-1231
  (`flow/common/eco_retry.tcl`). Its first iteration began with no violation but ended with 29,985, and 24,404
  remained at 30% of the second. It was stopped. A probe at three threads took up the one scan-enable net on the
  routed database itself, with nothing else changed, and the router stopped there too with DRT-1231, on
  `u_merge.g_wait[6].long_record[32]/D`: twice on this database, a route that kept most wires and routed a
  few again stopped on a pin that it had not set out to route.
* R31k (`ECO_REROUTE=guides`): the global router routed the 569 touched nets alone, and then the wires of the
  other 53,719 signal nets were taken up with their guides kept, so that the detailed route works as the
  stage's own did. It did not converge like it: 29,920 violations after its first iteration, 10,910, 10,113,
  6,141, 5,807 and 5,690 after its sixth, where the stage's own route had 24,303, 5,833, 5,311, 1,035, 560 and
  399. It was stopped. Of its 254 changed cells 202 stand in the east half and 147 of those from 72 to
  120 um north, the part in which R31c's global route overflowed (`9_eco.cells`). Whether the global
  router's incremental end gave the untouched nets guides taken from their wires, rather than those of the
  stage's route, was not read.
* R31l made the ECO's global route afresh as the global route stage makes its last one: the tree's wires
  taken up too (`ECO_FRESH_KEEP_CLOCKS=0`) and no net taken as critical (`ECO_FRESH_CRITICAL_NETS=0`).
  It ended with GRT-0116 on one gcell alone, one horizontal track over (capacity 17, usage 18), at 103.7 um
  east and 119.1 um north, at the core's north edge under the candidate ports, where R31e's fresh route with
  the clock wires kept had 198. The session stopped there, as the ECO fails on a congested global route;
  whether the detailed router clears one track of overflow was not tried.

The association's ECO routed afresh (R31m to R31q)
--------------------------------------------------

* R31m is R31l with its one gcell of overflow left to the detailed router (`ECO_FRESH_ALLOW_CONGESTION=1`, now
  the association's setting with the rest of R31l's). The router followed the stage's own route a little
  behind (24,477, 6,983, 1,411 and 515 violations after the first, second, fourth and eighth iterations,
  against 24,303, 5,833, 1,035 and 90) and ended with none after its 22nd, in 42 minutes: the first routed
  ECO database of the mended association. Its final database, timed by the flow, missed setup at SS by
  7.7 ps (TNS -20.6 ps; lane 0's way hits into price bank 2's and 3's read addresses, where the round had
  repaired to +25 ps) and hold at FF by 15.5 ps (between the slot lanes' record registers, and from the candidate
  ports into them), since the tree's wires
  were routed again after the round had timed them, and every signal wire with them. Its views and sign-off
  were not made.
* R31n ran the same round with the tree's wires kept (`ECO_FRESH_KEEP_CLOCKS=1`, 6 threads): 214 gcells one
  track over, and 189 router violations after the 12th iteration. It was stopped once R31m had routed.
* A second round on R31m's extraction repairs 45 setup and 30 hold endpoints with 140 cells added or
  resized. R31o routed its 342 touched nets alone (`ECO2_REROUTE=touched`): 15,573 router violations at 90%
  of the first iteration, as in R31i and R31j, and it was stopped. A route that keeps this block's wires and
  routes a few nets again has not yet converged in any run; why was not found.
* R31p routed the whole block afresh again in the second round, the tree's wires too: 174 gcells one track
  over, and 402 violations after the 15th iteration (R31m: 515 after its eighth). It was stopped. (A first
  start of the same run shared R31o's process group and ended with it, in its global route; it was run
  again.)
* R31q kept the tree's wires that R31m routed and routed every signal wire afresh (`ECO2_FRESH_KEEP_CLOCKS=1`,
  a new setting for the second round alone): 224 gcells one track over; the router fell to 8 violations
  after its 30th iteration and to one after its 33rd, an M3 spacing violation between `net6567` and a VDD
  shape at 108.9 um east and 112.6 um north, and it held that one up to its 49th iteration, which alone took 22 minutes; it was then
  stopped. All 244
  violations of the report written after the 11th iteration (`9_eco2.drc-10.rpt`), and the last one, lay
  from 100 to 120 um east and north, the corner under the candidate ports where R31c's global route
  overflowed.
* A probe took up 26 signal nets spread over R31m's routed database, with no cell changed, and routed them
  again: 75 violations after the router's first iteration. R31r then ran R31o's round with the nets whose wires
  or vias lie on M1 or M2 over its 140 changed cells (grown by 0.1 um) taken up as well (`ECO_REROUTE_OVER=1`:
  694 more, 1,036 in all): 20,842, 8,241 and 6,890 violations after the first three iterations, about as many
  as R31m's route of the whole block (24,477, 6,983 and 5,842), and 6,305 and 6,176 after the fourth and
  fifth. Its report after the sixth iteration (`9_eco2.drc-5.rpt`) held 6,049 violations, 5,910 of them from
  100 to 120 um east and north, the corner under the candidate ports where R31c's global route overflowed and
  R31q's last violations lay, though only 9 of the 140 changed cells stand there. It was stopped. So a reroute
  that reaches that corner does not settle there with the wires around it kept: the corner has no routing
  room to spare, and the changed cells' nets that cross it start the cascade.
* The ECO stage did not count the router's last report, so R31q's stage would have passed with that
  violation. It now fails where the report holds a violation or is missing, as the detailed route stage
  does; `make eco-finish-bad` shows it failing on one violation and on a missing report, and passing an
  empty report, on the lane's routed database.

Not done
--------

* The mended association has no signed-off layout. R31m gave a routed ECO database whose final timing misses
  setup by 7.7 ps and hold by 15.5 ps; the second round that repairs them has not yet ended without a router
  violation (R31o to R31r). Every ECO route's violations gather in the corner from 100 to 120 um east and
  north, under the candidate ports. Next: give that corner routing room from placement on (for example a
  lower placement density there), run the association from placement again, and route the ECO rounds by
  their touched nets; or route R31q's way with the last violation routed again in a stage of its own, which
  needs R31q run again (about 2 h 30 min, its database was not written). Then the final database, views and
  sign-off of the association, and the top on its views.
* So `make signoff` from an empty build folder stops in the association's flow, before the top, and the top
  was not built on the mended association's views: neither its flow, its sign-off, flat timing nor the
  project's checks of the final netlists were run again. The figures in the
  README's targets table for layout are those of the association before the mend (R23, R30) and the top
  built on it (S18).
* Three classes of frame found by the review still miss the limit (B9), and are listed in `signoff/pending`.
