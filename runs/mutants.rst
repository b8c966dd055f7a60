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
