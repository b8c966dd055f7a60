Top on the partitions' views
============================

The partitions' placed databases now give views for the top: an abstract LEF (M1 to M6 blocked, supply pins
on the M6 straps) and Liberty at SS, TT and FF, each corner written in a session of its own. The top was then
synthesized, scan-stitched and placed on them (run P7, commit 35830d0).

Two traps were met on the way:

* `write_timing_model` on an unrouted database still writes a clock insertion delay (3.45 ns for the lane,
  8.6 ns for the association), which OpenSTA subtracts from every clock-to-output arc under an ideal clock.
  Lane outputs arrived at -3,276 ps. The view script drops those entries while the source is unrouted.
* `scan_en` and `scan_mode`, held by case analysis in the functional constraints, got no buffering at all,
  with slews of 14 ns (lane), 65 ns (association) and 217 ns (top). The place stage now repairs held inputs
  with the case analysis lifted. The lane's WNS moved from -42.7 to -46.9 ps with that tree (run P5).

Results at SS with the partitions' slow views, placement parasitics and ideal clocks (estimates)::

    setup WNS -10.9 ps, TNS -60.8 ps   u_frame.cycles[*], from det_valid (590 ps input delay + about 430 ps)
    hold  WNS +14.1 ps
    cells 24,663, flops 4,900, SLVT 7.4%, standard-cell area 3,759 um2

.. list-table::
   :header-rows: 1

   * - lane
     - candidate bus setup slack ps
   * - `u_lane0`
     - 680.5
   * - `u_lane1`
     - 634.7
   * - `u_lane2`
     - 659.8
   * - `u_lane3`
     - 463.5

The candidate buses have room to spare, so no pipeline flop is needed on the transit, as the plan derived.
`u_lane3`'s bus, which turns north along the channel, is the slowest. The tightest boundary path is
`u_lane1/ins_overflow_valid` into the top's overflow reservation at +11.7 ps. The failing paths are the
top's own frame cycle counter, started straight from `det_valid`; it is the next RTL fix.

The floorplan check passes on this database: lanes R0, R0, MX, R0, widest channel 12.00 um, chains 10, 11 and
12 with 2,347, 2,348 and 199 flops.

With the counter started a cycle after the opening (run P8), the top placed at WNS +30.1 ps, TNS 0, hold
+13.8 ps, 24,567 cells and 8.4% SLVT. The worst paths are now `u_lane3`'s overflow return into the top's overflow
total (+30.1 ps) and the drain's pair select into a staging SRAM address (+32.6 ps).
