Partitions on the new port budget
=================================

Both partitions were built again from placement with the port budget of the port budget table (lane
outputs 800 ps outside and -20 ps at least, association candidate inputs 470 ps and 20 ps). The association
also took its last RTL change and a denser grid over its register files.

Lane (R7)
---------

The lane was placed, routed and signed off again. Its slack to the candidate outputs shrank by the 50 ps
that the budget took back, and the run still ends SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (first budget)
     - R7 (budget now)
   * - setup slack, func, SS
     - +10.4 ps
     - +2.2 ps
   * - hold slack, FF
     - +7.7 ps
     - +9.1 ps
   * - clock latency, skew, slew
     - 260 ps, 43 ps, 33 ps
     - 256 ps, 51 ps, 40 ps
   * - port skew
     - 
     - 24 ps
   * - static IR drop
     - 0.45%
     - 0.45%
   * - placed cells, utilization
     - 25,465, 56.1%
     - 25,878, 56.4%
   * - power, workload (SRAMs typical only, an estimate)
     - 35.8 mW
     - 35.8 mW

The detailed route took 44 minutes at three threads and ended clean.

Association
-----------

The RTL change gives each candidate of a scan slot its own clock gate (64 gates where there were 4), so that
no gate drives a 1,184-flop branch from high up in the tree. With the new budget the tree stage needed far
fewer hold buffers: 41,653 cells after the tree against 44,081, setup -78.6 ps against -118.7 ps, TNS
-192 ps against -1,250 ps.

The global route did not converge twice. With the tree's default rules it ran 170 iterations, dropping the
double spacing of the slot gates' roots one net at a time, and was stopped. Without the rules (R8) it ended
after 100 iterations with 286 overflow, all of it in nine grid cells at the top of price bank 3's register
file, on the clock nets of the slot gates:

.. code-block:: text

   M4              356902        178541           50.03%             2 /  1 / 54
   M5              351256        134374           38.26%             1 /  2 / 206
   Total          1670106        827483           49.55%             4 /  5 / 286
   [ERROR GRT-0116] Global routing finished with congestion.

The new M5 straps over the banks, 1.08 um apart, had taken the vertical tracks there. They are now 2.16 um
apart, and the same run (R9) interleaves the two northern candidate buses for the top (record of the top's
route). R9 still ended with 431 overflow, nearly all of it on the slot gates' clock nets north-east of the
banks (`clknet_*_u_scan.g_slot.g_candidate.*`): 64 gated trees, each over a candidate's 74 flops spread along
the pins, crossed one another there.

Gates by lane (R10)
-------------------

A gate for each lane's part of a slot (16 gates of 296 flops) keeps the early-clock fault of R6 away and
gives a quarter of the gated trees. The placed setup rose from -43.3 ps (R9) to +12.2 ps, the global route converged
in 7 minutes, and the detailed route ended clean in 17 minutes at seven threads.

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - R4 (first budget, slot gates)
     - R10 (budget now, lane gates)
   * - placement, setup
     - -16.6 ps
     - +12.2 ps
   * - tree, setup / hold
     - -118.7 / +9.4 ps
     - -62.8 / +9.8 ps
   * - global route, overflow
     - 0
     - 0
   * - final, setup / hold
     - -323.0 / -62.7 ps
     - -41.1 / -5.4 ps
   * - final, setup TNS
     - -33,206 ps
     - -98 ps
   * - cells after the tree, final
     - 44,081, 45,288
     - 41,740, 42,447

The three setup misses left are ready inputs from the top into the long-only and fused skid buffers' clock
gates (`lng_ready` -41.1 ps, `stg_fused_ready` -20.3 ps); those ports keep the 750 ps budget. The hold misses
(-5.4 ps) are candidate pins into lane 3's slot registers; the ECO stage that would mend them stays off for
this partition (DRT-1231 on R4).

Sign-off of R10 (R11)
---------------------

The first sign-off run of R10 failed setup on the two skid ready inputs (-49.9 ps, `lng_ready` into the
long-only skid's clock gate) and hold in shift mode (-17.8 ps, candidate pins into slot registers, whose
shift-mode minimum was still 0 ps), and named the slew row of `signoff/pending` as passing. The ready inputs
now have 600 ps outside and the candidate buses keep their 20 ps minimum in shift mode too (port budget
table); the R10 layout was built with 750 ps on the ready inputs and is otherwise unchanged. The second run
(R11, figures recorded) ends SIGNOFF OPEN:

.. list-table::
   :header-rows: 1

   * - figure
     - R6 (first budget)
     - R11 (budget now)
   * - setup slack, SS
     - -335.4 ps
     - +5.6 ps
   * - hold slack, FF
     - -49.7 ps
     - +2.2 ps
   * - port registers from the mean clock
     - 86 ps
     - 48.9 ps (limit 53.6 ps)
   * - clock latency, skew, worst clock pin slew at TT
     - 
     - 290 ps, 97 ps, 63.0 ps (limit 60 ps, one lockup latch)
   * - static IR drop
     - 1.06%
     - 0.94% (limit 0.75%)
   * - placed cells, utilization
     - 45,288
     - 42,447, 59.8%
   * - power, workload (register files typical only, an estimate)
     - 
     - 43.8 mW

The drop is now worst at a clock leaf buffer beside price bank 1, where the core grid's straps stop at the
banks' halo. The latch slew and the drop stand in `signoff/pending`. The lane's sign-off was run again with
the shift-mode minimums and ends SIGNOFF PASS with the figures of R7.
