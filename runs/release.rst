Release 1.0 run
===============

The run
-------

One `make signoff` from a clean checkout of commit 36cb7ce with an empty build folder, on the build machine
(15 cores, 47 GB), started at 03:34 UTC on 2026-12-25:

.. code-block:: sh

   make signoff LANE_THREADS=6 ASSOC_THREADS=4 TOP_THREADS=12 SIGNOFF_THREADS=15 FLAT_TIMING_THREADS=8

The lane (6 threads) and the association (4 threads) were built side by side to their hand-off views, and
each one's sign-off run started when its views were written and went on while the top (12 threads) was
built. The top's sign-off then ran at 15 threads, followed by the project's checks of the final netlists,
flat timing, the summed static drop, the top's hand-off views and the notch check. Once each level's
sign-off run had ended, `signoff run signoff/LEVEL.toml --release --out build/release/LEVEL` was run on it
(lane at 6 threads, association at 3 while the top was built, top at 8, beside the top's own checks and views).

Commits after 36cb7ce change the flat timing check and the records (`scripts/flat_timing.sh`,
`scripts/flat_timing.tcl`, a new bad case in `tests/cases/flat_timing/`, the `flat-timing-bad` recipe and
the `BUDGET_RUN` default in the Makefile, the reason text of the pending row in `signoff/pending`,
`scripts/run_times.py`, `scripts/eco_cells_picture.py`, and files under `runs/`, `doc/` and the README), and
add flow options that no level turns on (`git diff --stat 36cb7ce -- flow Makefile` lists
`flow/common/cts.tcl`, `eco.tcl`, `place.tcl`, `repeater_plan.py`, `repeater_plan.tcl`, `routing_layers.tcl`,
`flow/daf_top/partitions.tcl`, and comments and option defaults in `flow/daf_top/config.mk` and the
Makefile): the repeater plan, the strips beside the lanes cut, the port registers balanced at the tree,
the strip adjustment, the global route probe and the ECO round's fresh global route with its repair. With
those options off the stages run as at the release commit; `routing_layers.tcl` sets the global router's
layer range from a procedure of its own, and an ECO round whose checks fail also keeps its database under
another name. The release's databases are therefore those that the release commit builds; no release run
has been made since to show it.

Runs of the release: lane R18, association R19, top flow G20, top sign-off S11, flat timing F8 (the check
at 36cb7ce) and F9 (the check at the release commit, on the same sign-off outputs), release bars V1 (lane),
V2 (association) and V3 (top).

Results
-------

Each level's sign-off, from its report and the last lines of its log:

.. code-block:: text

   SIGNOFF PASS daf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS daf_assoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN daf_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna,
   rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane (R18)
     - association (R19)
     - top (S11, on G20)
   * - verdict, sign-off run
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (electrical, pending)
   * - verdict, release bars
     - SIGNOFF PASS (V1)
     - SIGNOFF PASS (V2)
     - SIGNOFF FAIL on electrical, which the release bars do not leave open (V3)
   * - setup WNS at SS
     - +16.7 ps
     - +8.0 ps
     - +4.2 ps
   * - hold WNS at FF
     - +9.4 ps
     - +6.3 ps
     - +3.3 ps
   * - port skew at SS (limit 53.6 ps)
     - 25.1 ps
     - 48.4 ps
     - 25.5 ps
   * - worst clock slew
     - 34.3 ps
     - 52.1 ps
     - 59.8 ps
   * - static drop, VDD / VSS
     - 0.45% / 0.44%
     - 0.42% / 0.38%
     - 2.18% / 2.18%
   * - placed cells, cell area
     - 25,611, 3,236.3 um^2
     - 42,579, 7,197.8 um^2
     - 29,012, 4,296.8 um^2
   * - utilization (sign-off)
     - 56.2%
     - 59.9%
     - 50.8%
   * - SLVT share (flow)
     - 17.7%
     - 10.1%
     - 7.5%
   * - power, workload at TT
     - 35.7 mW
     - 43.7 mW
     - 214.1 mW (with the partitions)
   * - DRC (kit's deck), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - lines, branches covered
     - 100%, 100%
     - 100%, 99.5%
     - 99.8%, 99.1%
   * - mutants caught, all / control
     - 96.7% / 90%
     - 100% / 90%
     - 96.7% / 95%
   * - frame cycles (bench)
     - 3,925
     - 3,925
     - 3,925

The figures equal those of the runs that they repeat: R18 equals R16 and R19 equals R17 in every sign-off
figure, G20's global route (setup -52.7 ps, hold +4.0 ps, 28,053 cells) and final database (29,012 cells,
4,296.8 um^2, SLVT 7.5%) equal G18's and G19's, and S11's figures equal S10's. The flow is repeatable at
the pinned thread counts. The record check of each level's sign-off run compared its figures with
`runs/signoff.csv` and passed.

Electrical (pending): 504 partition pins over the 0.32 ns slew limit at SS, 296 at TT and 243 at FF, the
worst `u_lane1/ins_record[62]` at 0.9746 ns. Those are the top's unrepeated wires between the lanes and
the association, and from the top's cells into the lanes' request and configuration inputs. The row stands
in `signoff/pending` after three attempts (G16, G17, G18; `closure.rst`, fifth pass).

The project's checks in the same run, each with its failing bad-input target run beside it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift of the final netlists (`scan-shift-final`)
     - lane 2 of 2 chains, association 2 of 2, the engine 13 of 13 through the three netlists (10,198 shift
       cycles)
   * - floorplan and scan on the final databases (`check-final`)
     - every item passes at each level: pin sides, keep-outs, orientations, chain count, domains and ends,
       routing and supply layers, channels (5, widest 12.0 um), SLVT share; the top's rows are 67.7% used
   * - four-state reset check on the final netlists (`xcheck-final`)
     - XCHECK NETLIST PASS: 107 `core_clk` and 46 `fabric_clk` cycles, `det_ready` high 11 cycles after release
   * - flat timing, func and shift, SS and FF (`flat-timing`, check at 36cb7ce: F8)
     - reported 1 hold violation in each mode at FF: `u_input.head_first/D`, -2.4 ps (func) and -2.1 ps
       (shift), as F6
   * - flat timing, the check at the release commit (F9, on the same sign-off outputs)
     - FLAT TIMING PASS: setup at SS lanes +40.2 ps, association +23.7 ps, top +4.2 ps; hold at FF lanes
       +9.4 ps, association +6.3 ps, top +3.3 ps; every boundary meets
   * - summed static drop (`ir-sum`)
     - IR SUM PASS: 2.6324% at most (VDD, `u_lane0`)
   * - hand-off views (`handoff`)
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC at every level
   * - notch (`check-notch`)
     - NOTCH PASS: nothing in the notch (479 pin shapes, 142,158 cells, 72,277 strap shapes, 634,252 wire
       shapes, 0 fills, 44 GDS layers read)

F8 and F9 differ only in the reference register of the top's port budgets: F9 takes the pin that the top's
sign-off chose, as the hand-off constraints name it (`closure.rst`, sixth pass).

Wall time by stage
------------------

Each stage's wall time and peak memory, from the time files that the flow writes beside each product,
and each level's sign-off run from its report (its checks run side by side). The whole run, from the start
of `make signoff` to the end of the notch check, took 4 h 38 min (03:34 to 08:12 UTC).

.. include:: generated/release_times.rst
