Lane, first placement
=====================

The lane was synthesized, scan-stitched and placed at full size with four ways (run P1: flow 5c0e00f, RTL
2579f75). Synthesis gave 22,993 cells with 2,271 flops and 17.4% SLVT; placement 24,153 cells, 14.5% SLVT, on
a 144.288 x 77.760 um die at 53% utilization, the four SRAMs along the north edge and all 576 pins on the south
edge.

The report::

    setup_wns_ps -42.7
    setup_tns_ps -2292.2
    hold_wns_ps 11.8

All 189 failing endpoints are bucket fill counters (`u_fill.fill[*][*]`), from the registered bucket index
through the 256-to-1 read of 3-bit counters, the full test, the increment and the write decode. That loop is
the lane's one single-cycle read-modify-write, kept so that back-to-back inserts to one bucket count
correctly. The next paths pass: the squares at +47.5 ps and SRAM data to the difference sign at +70.8 ps.

The first run had held nothing in the functional constraints, and `scan_en` with 2,271 loads was buffered as a
chain of 17 buffers (-822 ps). The functional constraints now hold `scan_en` at 0, since shift is off in that
mode, and shift is timed in its own mode.

A trial `repair_timing` on the placed database reached +2.0 ps in 17 s. The place stage does not run it,
so the figure stands at -42.7 ps, within the 54 ps (5% of the period) allowed at this stage.
