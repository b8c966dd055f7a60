Honolulu-DAF port budgets
=========================

A partition port's budget is the part of the 1,071.8 ps `core_clk` cycle that lies outside the partition,
counted from the mean clock arrival at the partition's own registers: `-max` for setup, `-min` for hold.
Both sides of a boundary count from their own register means, so a budget holds across the boundary only
when the top's tree brings those means together (the partition clock pins are trimmed for that in the tree
stage, `flow/common/partition_clocks.tcl`). The top's own ports keep the specification's budgets (integration
notes, Streams).

One constraint set serves all four lanes, so each lane figure below is the worst of the four instances.

First budget
------------

The plan gave every input and output of both partitions 750 ps outside and a minimum of 0 ps. The lane met
it and signed off (run R5). The association did not (run R6): its candidate inputs, which feed the scan
slots straight from the pins, missed setup by up to 335.6 ps, and the zero minimum delay behind pins that
the tree clocks late took 4,430 hold buffers, which made the setup worse again.

What the budget was set from
----------------------------

Run T1 timed every port of the sign-off netlists and parasitics of R5 (lane) and R6 (association) against
the first budget (`scripts/port_slack.tcl`). Inside time is the cycle less uncertainty (32 ps), budget and
slack at the slow corner; the minimum is the fast corner's hold slack plus its uncertainty (8 ps).

.. list-table::
   :header-rows: 1

   * - partition, ports
     - direction
     - worst setup slack at 750 ps, SS
     - time used inside, SS
     - worst hold slack at 0 ps, FF
   * - lane `cand_*`
     - output
     - +82.3 ps
     - 207.5 ps
     - +31.6 ps
   * - lane `ins_overflow_*`
     - output
     - +98.3 ps
     - 191.5 ps
     - +34.0 ps
   * - lane `qry_*`, `ins_valid`, `ins_id`, `ins_record`
     - input
     - +18.6 ps
     - 271.2 ps
     - +11.6 ps
   * - lane `cfg_*`, `ctl_clear`, `core_rst_n`
     - input
     - +51.2 ps
     - 238.6 ps
     - +15.5 ps
   * - association `cand0_*` to `cand3_*`
     - input
     - -335.6 ps
     - 625.4 ps
     - -19.0 ps
   * - association `stg_*` and `lng_ready` inputs
     - input
     - -85.9 ps
     - 375.7 ps
     - +11.8 ps
   * - association `rbd_ready`, `ctl_clear`, `core_rst_n`
     - input
     - +11.5 ps
     - 278.3 ps
     - +16.1 ps
   * - association `stg_*` and `lng_*` outputs
     - output
     - +34.4 ps
     - 255.4 ps
     - +19.9 ps
   * - association `rbd_*`, `ctl_*`, `sts_*` outputs
     - output
     - +56.3 ps
     - 233.5 ps
     - +31.1 ps

Run T2 measured the top's wires between the lanes' candidate pins and the association's on the top's first
tree (the database of run G1, placement parasitics, `scripts/boundary_transit.tcl`): at most 190.5 ps at
the slow corner (`cand_data` of `u_lane3`, whose bus runs along the south edge and up the channel), and at
least 0.8 ps at the fast one (`u_lane0`, which faces the association).

The lanes register their candidate outputs at the pins, so a candidate bit leaves a lane within the 207.5 ps
above and crosses the top within about 190 ps. Of the cycle, the lane keeps 270 ps for it, the top's wires
about 200 ps and the association the rest, 600 ps, which covers the 625 ps that the first layout used less
its hold buffers. The earliest candidate change inside a lane is 39.6 ps after its register mean, so the
lane promises 20 ps and the association counts on it.

Budget now
----------

The top was not routed when the budget was set, so its wires in T2 carry placement parasitics; the
partitions' figures in T1 carry their extracted ones. The flat timing below checks the result.

.. list-table::
   :header-rows: 1

   * - partition, ports
     - first budget, max / min
     - budget now, max / min
   * - lane `cand_*`, `ins_overflow_*` outputs
     - 750 / 0 ps
     - 800 / -20 ps
   * - association `cand0_*` to `cand3_*` inputs
     - 750 / 0 ps
     - 470 / 20 ps
   * - association `lng_ready`, `stg_fused_ready` inputs
     - 750 / 0 ps
     - 600 / 0 ps
   * - every other port of both partitions
     - 750 / 0 ps
     - 750 / 0 ps, unchanged

The shift mode keeps 7 ns outside on every port, with the same -20 and 20 ps minimums on the candidate
buses as the functional mode.

The two ready inputs open the skid buffers' clock gates, which the tree clocks ahead of the registers. With
750 ps outside they missed the gates' setup by up to 49.9 ps at sign-off (run R10). At the top they leave
registers beside the association's south edge and arrive about 275 ps (`lng_ready`) and 250 ps
(`stg_fused_ready`) after the top's register mean (run T3, the routed top's global-route parasitics), so
600 ps still leaves the top half of its share.

Run T3 also measured the candidate wires on the top's final floorplan, with the interleaved northern buses:
lane 0's bits now drop straight into the association (2 ps), lane 1's cross lane 0 within 135 ps, and lane 3's
bus, which runs along the south edge and up the channel past lane 2's traffic, takes up to 325 ps, more than
the 200 ps that the budget gives the top. The flat timing shows what that costs.

Worst slack per instance
------------------------

Flat timing across the hierarchy (`make flat-timing`): all levels' final netlists, each instance with its own
level's sign-off SPEF, func mode, worst slack of the paths that enter (in) and leave (out) each instance,
setup at SS and hold at FF, in ps. Both runs use the same top: the routed top of run G7 without its ECO
(run S1's final netlist and SPEF), whose floorplan took the association's pins from an older abstract, so
its wires end where those pins were. F1 puts the first-budget partitions in it (lane R5, association R6),
F2 the rebudgeted ones (lane R7, association R11).

.. list-table::
   :header-rows: 1

   * - instance
     - F1 setup SS, in / out
     - F1 hold FF, in / out
     - F2 setup SS, in / out
     - F2 hold FF, in / out
   * - `u_lane0`
     - +116.8 / -90.8
     - -22.5 / +69.2
     - +116.8 / -82.5
     - -12.8 / +95.2
   * - `u_lane1`
     - +82.3 / -44.6
     - +31.9 / +124.1
     - +82.3 / -36.2
     - +43.6 / +117.9
   * - `u_lane2`
     - +68.6 / -56.0
     - +9.9 / +147.9
     - +31.9 / -47.5
     - +18.4 / +142.8
   * - `u_lane3`
     - +197.2 / -73.4
     - +50.5 / +110.8
     - +165.4 / -16.5
     - +56.2 / +122.8
   * - `u_assoc`
     - -73.4 / +313.4
     - -13.8 / +38.4
     - +112.8 / +312.1
     - -13.3 / +36.1

The rebudget did what it was for: the association's candidate inputs went from -73.4 ps (lane 3's bus into
`u_scan`) to +112.8 ps. In F2 every partition's own worst setup is positive (lanes +30.7 to +32.8 ps,
association +8.4 ps); in F1 the association's was that -73.4 ps. What still fails:

* Lane outputs `ins_overflow_valid` into the top's `overflow_total` counter (-82.5 ps from `u_lane0`):
  a path of the top's own, from a port register of the lane into an adder at the top, which the top's
  repair sees only against the lane's view.
* Hold into `u_lane0` (`qry_sid`, -12.8 ps) and into the association (`stg_data_record`, -13.3 ps) at FF:
  this top had not been through its ECO, and its hold repair times the partitions by their views, which
  the flat timing does not.
* The top's own setup misses (-82.5 ps) and hold misses (-13.9 ps) are the G7 database's, before its ECO.

On the final top (run F3: the second floorplan, routed and through its ECO, with the same partitions as F2)
the boundaries read, setup SS in / out: `u_lane0` +181.6 / -17.6, `u_lane1` +118.9 / -62.9, `u_lane2`
-39.4 (`scan_in[0]`) / -27.9, `u_lane3` +90.4 / -4.3, `u_assoc` +146.4 / +274.2 ps; hold FF in / out:
lanes +54.0 / +39.3 ps at worst, `u_assoc` -20.0 (`stg_read_ready`) / +45.0 ps. Every lane output miss is
`ins_overflow_valid` into the top's overflow counter, and the association's hold miss is at its skid
registers; both are listed in the runs record of the top's second pass and not repaired yet.

On the rebuilt levels (run F4: the top of S5, lane R16, association R17) every partition's own paths meet
setup and hold in both modes, and the boundaries read, setup SS in / out: `u_lane0` +163.6 / +84.7,
`u_lane1` +188.2 / +29.6, `u_lane2` +144.0 / +101.5, `u_lane3` +101.2 / +85.6, `u_assoc` +206.1 / +338.8 ps;
hold FF in / out: `u_lane0` +87.6 / +14.9, `u_lane1` +91.0 / +87.0, `u_lane2` +181.3 / +64.9, `u_lane3`
+92.4 / +84.1, `u_assoc` +14.9 / -8.9 ps. The overflow count, the scan inputs and the skid registers no
longer miss. What misses is the association's status counts into the top's status registers
(`sts_gated_count[3]` into `status_gated[3]`, -19.0 ps of hold at SS and -8.9 ps at FF), which the top's hold
repair on the association's view does not see, and the status gate's enable (-21.6 ps of setup at SS).

The figures are copied from each run's `report.txt`; excerpts are in the runs records of the top's second
pass and of the closure.

Final budget table
------------------

The table below follows each boundary through the three budget states: before the rebudget (F1), after it
(F2), on the levels of the closure (F5: the top of S8, lane R16, association R17) and at release (F9: the
release run's top S11, lane R18 and association R19, judged by the flat timing check of the release
commit). Setup is at SS and hold at FF, in ps, worst over the ports that enter (in) and leave (out) each
instance.

.. list-table::
   :header-rows: 1

   * - instance
     - F1 setup / hold, in
     - F1 setup / hold, out
     - F2 setup / hold, in
     - F2 setup / hold, out
     - F5 setup / hold, in
     - F5 setup / hold, out
     - F9 setup / hold, in
     - F9 setup / hold, out
   * - `u_lane0`
     - +116.8 / -22.5
     - -90.8 / +69.2
     - +116.8 / -12.8
     - -82.5 / +95.2
     - +129.3 / +78.8
     - +109.7 / +20.2
     - +130.4 / +87.4
     - +81.9 / +21.3
   * - `u_lane1`
     - +82.3 / +31.9
     - -44.6 / +124.1
     - +82.3 / +43.6
     - -36.2 / +117.9
     - +130.1 / +77.0
     - +29.9 / +93.0
     - +162.5 / +73.4
     - +15.8 / +96.9
   * - `u_lane2`
     - +68.6 / +9.9
     - -56.0 / +147.9
     - +31.9 / +18.4
     - -47.5 / +142.8
     - +136.8 / +153.8
     - +80.0 / +65.2
     - +92.1 / +140.9
     - +80.9 / +70.9
   * - `u_lane3`
     - +197.2 / +50.5
     - -73.4 / +110.8
     - +165.4 / +56.2
     - -16.5 / +122.8
     - +144.1 / +96.5
     - +100.4 / +79.8
     - +132.4 / +110.2
     - +102.6 / +87.4
   * - `u_assoc`
     - -73.4 / -13.8
     - +313.4 / +38.4
     - +112.8 / -13.3
     - +312.1 / +36.1
     - +153.1 / +20.2
     - +332.7 / -0.8
     - +180.3 / +21.3
     - +330.6 / +3.6

In F5 the one boundary miss is hold at FF from the association's status counts into the top's status
registers (-0.8 ps, seven endpoints), which the runs record of the closure follows. In F9 every boundary meets: the
smallest margins are hold at FF from the association's status counts into the top's status registers
(+3.6 ps, `sts_rebid_count[0]`) and setup at SS from `u_lane1`'s `ins_overflow_valid` into the top
(+15.8 ps).

The port group table is generated by `make budget-table` (`scripts/budget_table.py`) from the partitions'
constraints and the ports file of the flat timing, here run F9 (the release run). Each row is a port group of the functional
constraints with its budget in both modes, and each slack cell gives the worst setup slack at SS and the
worst hold slack at FF over the group's ports. `scan_en` is held by case analysis in each mode and has no
budget.

.. include:: generated/budget_table.rst
