# Engine top: its own logic, the two output staging SRAMs, four lane instances and the association partition.
kind = "block"
kit = "asap7"
cells = 31200                  # planned size for the check, which allows 1.5 times it: twice the 23,389 cells
                               # of the synthesis at RTL freeze (the first estimate was 12,000)

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% static drop per rail; each partition holds 0.75%

[power]
corner = "SS"                  # the static drop is judged at the specification's corner, SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 8.0 # per instance, for IR analysis

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0718             # 933 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5                # fabric clock, 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.590]        # from the NoC bridge across the die
output_ns = [0.0, 0.536]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mrg_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.536]       # to the same bridge
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.125]        # of the 2.5 ns fabric period
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_frame_cycles"  # from 'FIGURE frame_cycles N' in the sustained workload run
max = 4096

[[goal]]
figure = "die_area_um2"        # bounding rectangle of the L fixed at RTL freeze: quadrants from the partitions'
max = 133810                   # outlines, 12 um channels and the two port strips
