Frame rate on every frame of the workload's size (T1 to T5, B5 to B7, L2, R23 to R30, S15 to S18, G40, F12, F13)
================================================================================================================

The 4,096-cycle limit applies to every frame of 1,024 short against 1,024 long records at four gated
candidates a query, whatever its scene and record order. The repair run's RTL met it on the workload scene
only: a cluster frame with its shorts farthest first took 4,238 cycles with 1,536 rebid queries, and four
longs gated by every short, with the far longs all in lane 0, took 4,651 to 4,725. This record covers the
trials that chose the repair, the layout run of the association that took it, and the sign-off of every
level.

Cause
-----

Every displaced owner, and every loser with a third candidate or no free retry context, is queried again,
in the one query slot a cycle that new queries use. Two patterns made the count grow without bound:

* Shorts of one cluster sent in falling cost order. Each displaces the one before it, and the displaced
  owners, queued oldest first, bid again worst first, so each displaces the owner of the next object once
  more (six rebid queries a cluster of four).
* Four longs gated by every short. After the first few shorts every object is held by a cheaper owner, yet
  each short bids, loses, retries from its context, loses again and needs a rebid query for its third and
  fourth candidates (one rebid query a short).

Trials
------

Each trial is the frames bench built with a variant of the association's RTL (not kept in the tree), run on
the cluster frames (farthest first), the shared-four frames with the far longs in lane 0, radar frames with
sorted records, the workload and the dense frames, and the association synthesized as the flow does. Cycles
are the largest frame of each group.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cluster
     - shared
     - workload
     - dense
     - synthesis um^2
   * - base
     - repair run's RTL
     - 4,238
     - 4,725
     - 3,925
     - 5,416
     - 5,403.5
   * - T1
     - known-loss drop, 16-bit cost compare
     - 4,238
     - 3,789
     - 3,924
     - 5,416
     - 5,696.7
   * - T2
     - T1 and the rebid queue issuing its cheapest floor first, held two cycles while new queries arrive
     - 3,790
     - 3,789
     - 3,906
     - 5,077
     - 6,295.4
   * - T3
     - drop with an 8-bit cost compare, and a four-entry stack before the queue
     - 3,905
     - 3,784
     - 3,921
     - 5,033
     - 5,768.7
   * - T4
     - T3 with a three-entry stack
     - 3,973
     - 3,784
     - 3,922
     - 5,139
     - 5,709.8
   * - T5
     - T4 with two retry contexts instead of four
     - 3,973
     - 3,819
     - 3,958
     - 5,169
     - 5,644.0

T2 met every frame but took 892 um^2 more than the base, most of it in the 32-slot cheapest-first tree and
its slot bookkeeping, which would have put the association at about 58% of its frozen core. The stack of T3
gives the same order for the cascades that matter (a cluster's displaced owners arrive one a cycle) at a
fifth of that logic. T5 made the workload slower than the base, and T4 left the cluster frame with 123
cycles of margin against T3's 191, so T3 was taken: 365 um^2 (6.8%) over the base.

An earlier study held three candidates in each of sixteen retry contexts, put new queries ahead of rebids
in the top's dispatcher and ran the drain beside the scan. It left the shared frames with the far longs in
lane 0 at 4,240 to 4,252 cycles, since every loser still needed a retry for each of three candidates at one
retry a cycle, and it changed the top, so it was not taken.

Review of the change
--------------------

The changed specification was reviewed as the plan was, by reviewers who got only the requirements and the
specification. Their faults are the last rows of the design review. Three classes of frame that still miss
came from it, and the bench run `frames_dense` now holds them (B6):

.. list-table::
   :header-rows: 1

   * - frame (B6)
     - cycles
     - rebid queries
     - fused
   * - 16 clusters of 16 shorts against 16 longs, cluster shorts first
     - 4,870
     - 1,502
     - 256
   * - the same, the other 768 shorts first
     - 5,033
     - 1,505
     - 256
   * - four longs of price bank 0 gated by every short, one position
     - 5,435
     - 2,022
     - 4
   * - the same, shorts in twelve groups of falling cost
     - 5,526
     - 2,116
     - 4
   * - every long in lane 0, clusters of four shorts farthest first
     - 4,408
     - 1,193
     - 1,024

Layout run of the association (R23)
-----------------------------------

Only the association's RTL changed, and not its ports, so it was laid out again from synthesis at commit
28592c0, at eight threads (101 minutes to its views), with its core held at the outline of RTL freeze
(117.936 by 118.800 um, `CORE_SIZE`). Its abstract came out byte for byte equal to R22's, so the top's
floorplan, placement and routing (S12 and the closing rounds G39) stand, and the top's stages were marked up
to date (`make -t`) before its GDS was streamed again with the association's new layout.

.. list-table::
   :header-rows: 1

   * - figure
     - R22 (before)
     - R23 (after)
   * - synthesized cells
     - 34,553
     - 37,185
   * - cell and macro area at the floorplan, utilization of the core
     - 7,247.2 um^2, 51.7%
     - 7,571.1 um^2, 54.0%
   * - routed standard-cell area
     - 7,183.8 um^2
     - 7,621.3 um^2
   * - setup at SS, hold at FF (sign-off)
     - +8.0 ps, +6.3 ps
     - +2.7 ps, +4.4 ps
   * - static drop at SS, VDD and VSS
     - 0.52%
     - 0.59%, 0.61%
   * - power at SS on the workload
     - 43.75 mW
     - 43.62 mW

The global route had no overflow (setup +5.4 ps, hold +8.2 ps by the flow's timing), the detailed route and
the ECO round ended with no router violation, and the flow's own timing of the final database read -7.1 ps
at SS on input paths into clock-gate enables (`stg_read_ready`, `rbd_ready`), against -1.7 ps in R22, where
sign-off then read +8.0 ps. Sign-off read +2.7 ps.

R23's sign-off passed every check but `record`: the synthesized cells, the cell area and the wire length
moved more than 2% from the recorded R22 figures, as the change meant them to. The same database was
signed off again with `--record` (R26), which wrote the new figures to `runs/signoff.csv`.

Sign-off of the top and flat timing (S15, S16, F12)
---------------------------------------------------

The top's RTL did not change. Its routed database of G39 was signed off again on R23's views. S15 ran while
R23's and R25's outputs stood in folders of their own, so `levels` found no run of the association that had
judged its GDS, and power counted the association at its Liberty's figure (167.5 mW against 214.1 mW
recorded), which failed `record`. With the partitions' runs in their default folders, S16 repeated it:
SIGNOFF FAIL on `levels` alone, besides its open electrical row (498 partition pins over the slew limit at
SS, worst 0.9779 ns at `u_assoc/cand3_data[248]`, against 502 and 0.9757 ns in S13). Setup +14.4 ps at SS
and hold +2.5 ps at FF (S13: +3.6 ps), drop at SS 2.02% on VDD and 1.85% on VSS, power 211.2 mW, DRC and
LVS pass, coverage 99.9% of lines and 99.2% of branches, mutants 29 of 30 and 18 of 20. `levels` failed
because the association's selection had been rewritten after R25 and R26 (below). Once the lane and the
association had been signed off again on the new text (R27, R28: SIGNOFF PASS, 29 checks each), a run of
`levels` alone passed (S17). No single run of the top since has every check, so its verdict rests on S16
and S17 together: every check passes but the open electrical row.

Flat timing of the whole engine (F12, `make flat-timing` on S15's top, R26's association and R25's lane)
fails on hold at FF, in both modes:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS, ps
     - hold at FF, ps (F11)
     - hold at FF, ps (F12)
   * - lanes
     - +40.2
     - +9.4
     - +9.4
   * - association
     - +3.6 (F11 +23.3)
     - +6.3
     - +3.2
   * - top
     - +14.4
     - +3.6
     - -9.1, 27 endpoints

26 of the 27 endpoints are the top's `u_long_buffer` registers behind the association's `lng_record`
outputs, and one is a status register behind `sts_gated_count`. The repaired association drives
`lng_record` about 24 ps earlier at FF than R22's: its fast view gives `lng_record[19]` a clock-to-output of
222 ps against 246 ps. The top's hold repair of G39 was made against the old figure. The top's sign-off on
the new views still reads hold +2.5 ps at FF on the same database, so on these paths the views and the
netlist with its parasitics differ by about 12 ps more. The cause and the repair follow in the next section.

Hold at the top after the repair (G40, R29, R30, S18, F13)
----------------------------------------------------------

The top's stages had been marked up to date after R23, so no stage of the top had repaired hold against the
association's new views. The flow's hold repair reads each partition's hold view, whose clock-to-output
tables are moved down to the earliest arrival at each output (`scripts/hold_view.py`). Sign-off reads the
plain timing view, which keeps the latest path's table. In R23's fast view the two differ by 10.6 ps on
`lng_record[19]` and by up to 14.7 ps over the outputs, which is the gap between S16's +2.5 ps and F12's
-9.1 ps.

The second closing round (`9_close2`) was therefore run again from `9_close` on the current views (G40),
with its stages' other inputs unchanged. Its hold repair found 266 endpoints under its margins (the
partitions' hold uncertainty and the 4 ps output margin), worst -19.9 ps with those margins counted, against
208 in G39, and put in 328 hold buffers against 290. The round routed 663 nets again to no violation in 51
minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - S16 and F12 (G39's database)
     - S18 and F13 (G40's database)
   * - top setup at SS, sign-off
     - +14.4 ps
     - +14.2 ps
   * - top hold at FF, sign-off
     - +2.5 ps
     - +3.4 ps
   * - flat timing, hold at FF, top
     - -9.1 ps, 27 endpoints in each mode
     - +3.4 ps, none
   * - flat timing, hold at FF, association and lanes
     - +3.2 ps, +9.4 ps
     - +3.2 ps, +9.4 ps
   * - flat timing, setup at SS, top, association, lanes
     - +14.4, +3.6, +40.2 ps
     - +14.2, +3.6, +40.2 ps
   * - top cell area, power on the workload
     - 4,432.9 um^2, 211.2 mW
     - 4,435.7 um^2, 211.2 mW
   * - partition pins over the slew limit at SS
     - 498, worst 0.9779 ns
     - 498, worst 0.9779 ns

The `frames_tail` case joined the bench after R27 and R28 (run B7, `runs/mutants.rst`), so the lane and the
association were signed off again with it (R29, R30: SIGNOFF PASS, 28 checks each, with `--record`). The
top's sign-off S18 then ran with both in their default folders: SIGNOFF OPEN, with every check passed, `levels`
among them, but the electrical row that stands in `signoff/pending`. In the `frames` run of all three
benches the largest of the 16 frames is 3,942 cycles and the tail frame takes 3,930. Flat timing F13 passes in
both modes, and the `flat_timing` row left `signoff/pending`.

Project checks
--------------

On the final netlists with R23's association: `make scan-shift-final` passed for the association (2 of 2
chains) and the engine (13 of 13), `make check-final` for the association (SLVT 9.8%) and the top (five
channels, the widest 12.0 um), `make xcheck-final` and its bad case passed. `make ir-sum` on S16, R25 and R26 passed with the largest sum 2.58% on VDD at `u_lane3`, and its bad case
failed as it should. `make scan-enable` gave the lane 811.2 ps and the association 1,892.7 ps ahead of the
tester's edge (R22: 1,681.6 ps), and the engine 2,415.0 ps (S13: 2,205.6 ps), set by a test enable pin in
the association's scan slots; the check and its two bad cases behaved as they should. `make check-notch`
passed on the top's new GDS.

`make xcheck` (Icarus, four-state, on the RTL) failed to build on the own CI run: Icarus does not elaborate a
variable index followed by a part-select, which the known-loss compare of the selection used. The compare was
written again with generate loops and named slices (commit 6f95e0a), `make xcheck` and its bad case then
passed, and sign-off's `rtl` check of R23's final netlist against the new text passed (6 of 6), so the
layout stands for it. Because the text changed after R25 and R26, the lane and the association were signed
off again on it (R27, R28).

Not done
--------

* The top was not laid out again: its RTL did not change and the association's abstract is equal to R22's.
  Its stages up to the first closing round were marked up to date with `make -t`, and only the second
  closing round ran on the association's new views (G40). A `make` from an empty folder would rebuild every
  stage of the top with those views, which no run here has done.
* The association starts at 54.0% of its frozen core against the 52% target. Keeping the outline, which the
  top's floorplan and the locked outline limit hold, left no other choice for the 365 um^2 that the repair
  added.
* Survivor 107 of the top's mutation run (the stack's idle counter) has no test at the ports, since it moves
  only cycle and rebid counts (`runs/mutants.rst`). The `frames_tail` case of the `frames` run, added later,
  catches it on the cycle limit.
