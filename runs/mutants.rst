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
