Top, first placement
====================

The top's own logic was synthesized with the partitions as black boxes and placed in the L outline (run P4,
commit 6afc16c), with temporary abstracts of the partitions at the sizes of their floorplans: lane
144.288 x 77.760 um, association 118.368 x 118.800 um. Paths into and out of the partitions were therefore not
timed in this run.

The die is 307.152 x 432.000 um, three equal quadrants of 153.576 x 216.000 um with the north-east quarter
blocked on every layer for the MCU. The quadrant height is set by the south-east stack: a 28.08 um south strip,
`u_lane3` (R0), a 4.32 um back channel, `u_lane2` (MX) and a 28.08 um notch strip. Each strip carries one
lane's 576 ports west at 58% of the M4 and M6 tracks (35.4 tracks a micron).

With `scan_en` free in the functional constraints, `repair_design` built a chain of 27 buffers on it::

    as constrained (scan_en free)   WNS -833 ps
    scan_en held at 0               WNS +9.3 ps (staging SRAM address), hold +13.5 ps

The functional constraints hold `scan_en` at 0, as in the partitions. The larger association moved the
staging SRAMs from under it to the south edge, under the `mrg_` pins.
