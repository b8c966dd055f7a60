# Association partition: one hardened block.
kind = "block"
kit = "asap7"
cells = 46100                  # planned size for the check, which allows 1.5 times it: twice the 34,553 cells
                               # of the synthesis at RTL freeze (the first estimate, 20,000, left out the scan
                               # result slots, the rebid queue and the staging wait buffer)

[limits]
ir_drop_pct = 0.75             # the partition's share of the 3% static drop per rail; the top holds 2.25%

[power]
corner = "SS"                  # the static drop is judged at the specification's corner, SS, 0.63 V, 100 C
macro_mw.fakeregfile_128x64 = 4.0  # per instance, for IR analysis

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0718             # 933 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.032]

[[goal]]
figure = "die_area_um2"        # the outline fixed at RTL freeze: 52% starting utilization
max = 14530
