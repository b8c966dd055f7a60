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
apart. The same run (R9) also interleaves the two northern candidate buses for the top (runs on the top's
route).
