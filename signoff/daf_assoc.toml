include = "signoff/daf_assoc.limits.toml"
design = "designs/daf_assoc.json"

[files]
synth = "build/daf_assoc/1_synth.v"
odb = "build/daf_assoc/final.odb"
gds = "build/daf_assoc/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/daf_assoc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/daf_assoc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Macros of the rest of the engine, which the top's bench simulates around the association
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"


[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Partition port budgets: the transit across the top takes this much of the cycle, the partition the rest.
# The candidate buses leave the lanes from registers at their pins and arrive 470 ps after the mean
# register clock at the latest and 20 ps after it at the earliest (port budget table). Every other port
# keeps 750 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.47]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "stg_read_ready"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "stg_data_*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "lng_ready"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "stg_fused_ready"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rbd_ready"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "ctl_clear"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "stg_*"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "lng_ready"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "rbd_ready"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "ctl_clear"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's branch of the tree to another's, inserted by the flow"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition keeps the common test port set, but has no reset synchronizer or test multiplexer for scan_mode to select"

[[allow]]
what = "unread_input"
names = ["cand1_tag", "cand1_sid", "cand2_tag", "cand2_sid", "cand3_tag", "cand3_sid"]
reason = "the four lanes return the same tag and short id for each query; lane 0's copy is used, and an assertion checks that the other three agree"
