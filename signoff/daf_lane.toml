include = "signoff/daf_lane.limits.toml"
design = "designs/daf_lane.json"

[files]
synth = "build/daf_lane/1_synth.v"
odb = "build/daf_lane/final.odb"
gds = "build/daf_lane/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/daf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/daf_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Macros of the rest of the engine, which the top's bench simulates around the lane
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]


[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Partition port budgets: the transit across the top takes this much of the cycle, the partition the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Candidate and overflow results are registered at the pins: the lane keeps 270 ps of the cycle for
# them, and they change no sooner than 20 ps after the mean register clock (port budget table).
[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [-0.02, 0.8]

[[timing.port]]
name = "ins_overflow_*"
modes = ["func"]
output_ns = [-0.02, 0.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [-0.02, 7.0]

[[timing.port]]
name = "ins_overflow_*"
modes = ["shift"]
output_ns = [-0.02, 7.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's branch of the tree to another's, inserted by the flow"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition keeps the common test port set, but has no reset synchronizer or test multiplexer for scan_mode to select"
