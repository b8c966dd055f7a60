Mutants, first runs
===================

The sign-off mutation check ran at each level once the bench passed: the top on commit 320c25e, the
partitions a few commits later, once their configurations named the surrounding engine's macros. Each level draws 30 mutants over all
modules and 20 more in control logic; the bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - time
     - survivors
   * - `daf_top`
     - PASS
     - 374 s
     - 6: lane adder carry-propagate, lane carry-save term, rebid counter saturation, input `after_reset`,
       fabric commit synchronizer reset, lane way SRAM enable
   * - `daf_lane`
     - PASS
     - 78 s
     - 7: cost saturation constant, two adder propagate terms, a square partial product, fill store and
       fill reset, way SRAM enable
   * - `daf_assoc`
     - PASS
     - 114 s
     - 3: candidate count bit, scan credit term `done_on_both`, scan `filled` term

The top's survivors got better tests:

.. list-table::
   :header-rows: 1

   * - survivor
     - test added
     - on the mutant
   * - lane adder propagate (azimuth square)
     - `distance` case in the `merge` run: a pair found through the aliased cell with a saturated cost
     - fails (the pair fuses)
   * - carry-save term
     - `distance` case: distance terms that carry into bit 10, cost 1,060 against gate 64
     - fails
   * - rebid counter saturation
     - `STS_ASSOC` rebid figure bounded in every run, at least 44 in `auction`
     - fails (0 rebids)
   * - input `after_reset`
     - input error count checked before each core reset
     - fails (61 against 1)
   * - fabric commit synchronizer reset
     - fabric reset at every offset of a commit, then a commit in the first cycle after release
     - passes: after a reset of the minimum length the acknowledge has already fallen through both flops,
       so the reset of those flops changes no output. Only a reset shorter than the specified minimum shows it
   * - lane way SRAM enable always on
     - none possible
     - every output identical in every cycle of every run: the extra writes land in a slot that the bucket's
       fourth insert rewrites before it counts as valid

The input error check also failed on the real design: a sub-frame cut by `det_first` before its count was
counted twice (15 errors against the specified 13 in `order`). The design was fixed at the cause. The
partitions' survivors have not yet been answered; they are the next work on the bench.

Partition survivors
-------------------

The partition survivors were answered on scratch builds of the top bench, each with one mutated bit placed
as the sign-off run names it (in every lane where the lane module is shared). Two new cases play in the
`merge` run after the `distance` case, with cell shifts of 9 and 6 and weights of 0, so that small differences
reach costs at the edge of saturation. `datapath` has a gate of 65,534, one below saturation. `saturation`
has a gate of 65,535, which takes saturated candidates too, so their cost words set the bid order. The test
case note describes both.

.. list-table::
   :header-rows: 1

   * - survivor
     - test added
     - on the mutant
   * - way 2 saturation constant, bit 13
     - `saturation`: three saturated longs in one bucket, the first in long id order must win
     - fails (16 records differ, the way 2 long wins at 0xDFFF)
   * - way 0 total adder, propagate bit 16 stuck at 0
     - `saturation`: a sum of 131,141 in way 0 against a cost of 1,000 in way 1
     - fails (the way 0 long wins at cost 69)
   * - way 3 velocity square, partial product bit
     - `datapath`: a velocity difference of 255 and a cost of exactly 65,535 in way 3
     - fails (22 records against 24, the pair fuses)
   * - way 0 azimuth difference, propagate bit 6 stuck at 1
     - `datapath`: azimuths 11 and 64 and a cost of 65,534 in way 0
     - fails (the pair does not fuse)
   * - fill store stuck at 1
     - `datapath`: six inserts into every bucket index, over two lists
     - fails (767 records against 768), tried at bucket indices 37 and 200
   * - candidate count bit 3 stuck at 1
     - `datapath`: last list of losers with exactly two candidates, `STS_ASSOC` rebids must be 0
     - fails (6 rebids)
   * - fill reset lost
     - none possible
     - unreachable
   * - way 3 SRAM enable
     - none possible
     - unreachable, as at the top
   * - scan credit term `done_on_both`
     - none
     - passes every run, with every run's end time unchanged
   * - scan `filled` term
     - none possible
     - passes every run, only the frame cycles change

The two cost survivors change the cost word only when the distance sum reaches bit 16, and the lane gates on
its own comparison of the sum with the gate. Below a gate of 65,535 such a candidate is never gated and its
cost word is never read, so only the `saturation` case, at the top gate value, reaches them.

The fill counters are cleared by `ctl_clear` as well as by the reset. The top raises `ctl_clear` when a header
opens a list, and after a core reset the engine drops beats until a header, so every insert and every query
after a reset follows a clear.

The scan `filled` term only lets a result be picked in the cycle it arrives. Without it the pick comes a
cycle later from the slot, so every record still leaves and every credit still returns. The lists and every
status figure but `STS_CYCLES` are unchanged, and the workload's longest frame rises from 3,925 to 3,947
cycles. The specification gives a budget of 4,096 and no exact cycle count, so no check drawn from it can see
the difference.

The `done_on_both` term covers a result whose last two records, one long-only and one staging read, are taken
in the same cycle. No run reaches that cycle: every run ends at the same time on the mutant as on the design.
From the logic, a missed term retires the slot through `done_now` once the two transfers have been counted, a
cycle or two later, so a run that reached it would again differ only in frame cycles. We did not build a
stimulus for it. Both scan terms stay as survivors of the association run.

Association survivors after the frame-rate repair
-------------------------------------------------

The association's mutation run on the repaired RTL (known-loss drop and first-bid rebid stack) left three
survivors. Its bench list did not hold the `frames` run. Each survivor was applied by hand to a scratch copy of
the RTL and the top bench was built with Verilator, then run on the case files before and after the change
below. The unchanged RTL passes every run with both sets.

.. list-table::
   :header-rows: 1

   * - survivor
     - test added
     - on the mutant, cases before
     - on the mutant, cases after
   * - 4: rebid stack, middle entry, bit 4 (long id bit 4) of the value taken on a pop or kept on a push with
       a pop, stuck at 1
     - `auction`, third list: five shorts, each cheaper on long 0 than the one before, fill the stack with four
       displaced owners, and the first of them must then take long 1 at equal cost
     - entry 1: only `frames` fails (8 records of a sorted road frame); entry 2: every run passes
     - `auction` fails on either entry (4 records differ, long 1 goes to the second short)
   * - 7: selection stage one, second key of pair 7 (lane 3, ways 2 and 3), cost bit 0 stuck at 0
     - `auction`, third list: in each of the eight first-level pairs a loser retries at cost 401 against a
       rival whose cost is 400
     - only `frames` fails (12 records of a sorted road frame)
     - `auction` fails (4 records differ, the retry short takes the rival's long)
   * - 107: the stack's top leaves at once (`top_age == 2'd2` inverted)
     - none
     - `frames` fails on the limit, every list agrees with the model
     - the same

A floor with id bit 4 set passes over only a candidate of the same cost whose long id is at most 16 higher,
and a retry bid one lower in cost changes its outcome only against an owner whose cost lies within one of it.
Such ties are rare in the earlier cases, and the new list builds them on purpose. The run's report does not say
which middle entry of the stack holds survivor 4, so both were tried. The same bit forced in pair 0 instead
of pair 7 is caught by the cases before the change, in `workload` and `auction`, since ways 0 and 1 fill first
in every bucket.

Survivor 107 sends each displaced owner to the queue in arrival order, so the chains of the cluster frames come
back. In the `frames` run, frames 0, 5, 6 and 7 grow to 4,241 cycles and 1,536 rebid queries each, against
3,942 and 3,905 cycles and 1,237 and 1,207 rebid queries without the mutant. No list differs. The mutant
exceeds the limit by 145 cycles and the design stays 154 below it, so the survivor is caught only by a run that
holds `frames`, and only while the cluster frame stays that close to the limit.

Top survivors with the frames run
---------------------------------

The top's mutation run with the `frames` run in its bench left three survivors in the new logic. Each was
applied by hand to a scratch copy of the RTL, and the twelve runs of the top bench were played with Verilator
on the case files before and after the change below. The unchanged RTL passes all twelve after it.

.. list-table::
   :header-rows: 1

   * - survivor
     - test added
     - on the mutant, cases before
     - on the mutant, cases after
   * - 19: known-loss drop, bit 5 of the kept cost as the selection reads it for candidate 9 (lane 2, way 1),
       stuck at 0
     - `auction`, third list: in every lane and way, a short bids 36 on a long and a later short must take
       it at 25
     - every run passes
     - `auction` fails (4 records differ, the lane 2 way 1 long stays with the short that bid 36)
   * - 13: enable of entry 0 of bank 1 of the top's overflow buffer, `bank_push[1]` stuck at 1
     - `overflow`: a flood frame whose returns outrun the output, with `mrg_ready` held low in 42 spells
     - every run passes, also with the flood frame alone while `mrg_ready` stays high
     - `overflow` fails (12 records of the flood list differ)
   * - 107: the stack's quiet counter, bit 0 inverted
     - `frames_tail`, a new case in the `frames` run: four chains of 64 displacements after the last new
       query
     - every run passes, `frames` at 3,950 cycles against 3,942
     - `frames` fails (frame 15 takes 4,249 cycles against 3,930, every list agrees)

Survivor 19 reads a kept cost of 36 as 4, so a candidate at 25 is dropped as a known loss although it would
win. The drop only sees the bank's latest bid, so the test places the later short eight queries behind the
first, with no other bid in between. The run's report names the selection's multiplexer by its Yosys cell,
which reads the kept cost for lane 2, way 1, and the mutant was placed there. The new groups cover every lane
and way, since the earlier lists happen to hold no such pair.

Survivor 13 rewrites entry 0 of bank 1 in every cycle in which that bank's write pointer is 0, with whatever
the bank would take. That entry holds a record that has not been read only when the bank holds seven records
with both pointers at 0, which needs the buffer full, so the output must stall while returns keep coming. No
run did that with enough overflow: `stalls` has 79 overflow records in three lists. The flood frame sends
768 returns at up to two a cycle, and the overflow run holds `mrg_ready` low for 24 cycles at a time,
releasing it for one to three cycles between spells, so the buffer fills at shifting alignments of its banks.

Survivor 107 inverts bit 0 of the stack's count of cycles since the latest new query's result. The count then
reads 1 in the cycle after such a result and 3 in the next, and from then on it holds at 2, because the
counter reloads its own inverted value. The top of the stack therefore goes after a single cycle without a new
query's result, and once the new queries of a frame have ended, the three-cycle rule never releases it again:
it goes only once two cycles have passed since the latest push. Only the time and order in which displaced
owners reach the queue change. The matching does not depend on the schedule, and every list agrees with the
model. On the earlier cases the cycle counts moved a little either way: frames 0 and 5 to 7 took 3,950 and
3,920 cycles (1,234 and 1,203 rebid queries) against 3,942 and 3,905 (1,237 and 1,207), and frames 12 and 14
took 3,821 and 3,836 against 3,851 and 3,853. The mutant's own log from sign-off run S16 gives the same
figures. No frame came near the limit.

The mutant costs most once the new queries have ended, so the new `frames_tail` case puts a long auction tail
there. Its frame has eight rows of 128 longs along range, with each short between two longs of its row, so the
shorts take their longs without a rebid. The last four shorts take long 62 of rows 0 to 3 at a lower cost, and
each displaced short then takes the next long of its row from the next short at equal cost on its lower short
id, for 64 displacements a row. The four chains advance together, with four pushes in consecutive cycles a
step. On the design the count stands at 3, so each owner leaves the stack in the cycle after its push, and a
step takes 17 cycles. On the mutant the count stands at 2, so the four owners wait until two cycles have
passed since the fourth push and then leave newest first, and a step takes 22 cycles. The test case note
describes the frame in full.

.. list-table::
   :header-rows: 1

   * - frame of the `frames` run
     - design
     - mutant
   * - 0 (cluster frame, shorts farthest first)
     - 3,942 cycles, 1,237 rebid queries
     - 3,950 cycles, 1,234 rebid queries
   * - 5 to 7 (spread cluster frames, farthest first)
     - 3,905 cycles, 1,207 rebid queries
     - 3,920 cycles, 1,203 rebid queries
   * - 15 (`frames_tail`)
     - 3,930 cycles, 258 rebid queries
     - 4,249 cycles, 258 rebid queries
   * - `make frames`
     - FRAMES PASS, largest 3,942 cycles
     - FRAMES FAIL, largest 4,249 cycles

The lines of `make frames` for frame 15, on the design and on a scratch copy of the RTL with the mutant:

.. code-block:: text

   frame 15: 3930 cycles, STS_CYCLES 3930, rebid queries 258, fused 1020
   FRAMES PASS: 16 frames, largest 3942 cycles, limit 4096

   frame 15: 4249 cycles, STS_CYCLES 4249, rebid queries 258, fused 1020
   FRAMES FAIL: largest frame 4249 cycles, above 4096

The design stays 166 cycles below the limit and the mutant lies 153 above it. Trial frames of similar rows
on a scratch build showed why four chains are used: one chain of 64 costs the mutant 2 cycles a step (3,912
against 4,040 cycles, within the limit), two cost 3 and three cost 4, while four, five, six and eight chains
all cost about 5. The mutant is thus caught only by the cycle limit, and only while the design's tail frame
stays this far below it. The sign-off bench's twelve runs took 10.45 s of simulation before the new case and
10.36 s after, within the spread between repeated runs.

Association survivors after the bid slots, the winners' table and the 14-entry stack
------------------------------------------------------------------------------------

The association's mutation run on commit a855d39, with the `frames_dense` case in the `frames` run, caught 28
of the 30 mutants drawn over all modules (a 31st was proved equivalent) and 18 of the 20 in control logic.
The four survivors are all in the new logic. The run's netlist names one entry of the winners' table for 15
and for 104, and each survivor was also placed by hand in a scratch copy of the RTL, in that entry and in all
eight. The top bench was built with Verilator and played on the case files before and after the change below.

.. list-table::
   :header-rows: 1

   * - survivor
     - test added
     - on the mutant, cases before
     - on the mutant, cases after
   * - 15: winners' table, entry 0, `winner_sid[i] == first_sid` inverted in `winner_same`, so any other
       winner's insert drops entry 0
     - `winners` case in the `auction` run, exact rebid count
     - every run passes, with a few rebid counts moved (frame 20 of `frames`: 518 against 512); in all eight
       entries only `frames` fails, on the limit (`frames_dense` frames at 4,147 and 4,174 cycles)
     - `auction` fails: 10 rebid queries in the `winners` list, 9 allowed
   * - 104: winners' table, entry 6, `retry_displaced` stuck at 1 in `winner_gone`
     - `winners` case
     - every run passes, also in all eight entries
     - `auction` fails: 10 rebid queries, 9 allowed
   * - 109: stack, `stack_valid[parked]` inverted in `draining`
     - `drain` case in the `auction` run, exact rebid count
     - every run passes
     - `auction` fails: 21 rebid queries in the `drain` list, 15 allowed
   * - 7: stack, `stack_valid[9]` stuck at 1 in the length of the newest run
     - none possible
     - every run passes with the design's rebid counts and frame cycles
     - the same

None of the three changes the matching, only which displaced owners come back through a rebid query, so
each list still agrees with the model. The `winners` and `drain` cases therefore judge each list on its rebid
count, which the kept entries and the stack's order fix exactly.

Survivor 15 drops the kept next candidate of entry 0 whenever another short wins with a second candidate.
The `winners` list gives eight owners in a row an entry, one in each entry of the table, and a later short
displaces each of them right after one other winner, so each must retry without a query.

Survivor 104 drops an entry when a retry outcome names its short, even without a displacement. A retry that
takes a free long names the owner field of a cleared entry, which is 0, so only short 0's entry is dropped,
and only in entry 6. In the `winners` list short 0 is displaced twice. The second time it holds a long won by
its rebid query as the 39th winner of the list, which is entry 6, and in the meantime Z retries onto a free
long from its own kept entry.

Survivor 109 never drains: a push onto a full stack sends one older entry and no more, so older entries
stay until the new queries end and then leave after the newer run. In the `frames` run this is no slower,
and frames 0, 12 to 14 and 20 are faster on the mutant (3,199, 3,610, 3,599, 3,606 and 3,710 cycles against
3,235, 3,613, 3,634, 3,616 and 3,746), so no frame-cycle limit can catch it. The `drain` list has seven
older owners whose rebids must take contested longs before seven newer owners' rebids come back.

Survivor 7 cannot be caught. The length of the newest run is read only when a push finds the stack full.
The valid bits fill from entry 0 upward, so the stack is then full and no `!stack_valid[i]` term is ever
true, whatever entry 9's bit reads. The prover did not settle it within its time.

.. list-table::
   :header-rows: 1

   * - association mutation run
     - all modules
     - control logic
     - survivors
   * - before the `winners` and `drain` cases
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 7, 15, 104, 109
   * - after
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 7

These scores were measured on the association's RTL of commit a855d39. The selection was then rebuilt for
timing and the outcomes registered before the stack (commit 085474e); the association's bench on that RTL
passed its mutant check with survivor 7 alone (run B10).

The sign-off bench's runs took 7.84 s of simulation at the top, 6.64 s at the lane and 6.36 s at the
association with both cases and the longer `frames` run, against the 40 s budget. The `frames` run alone
took 2.0 to 2.6 s.
