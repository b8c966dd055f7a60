include = ["signoff/daf_top.limits.toml", "signoff/daf_top.feeds.toml"]
design = "designs/daf_top.json"
patience = 4

[files]
synth = "build/daf_top/1_synth.v"
odb = "build/daf_top/final.odb"
gds = "build/daf_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/daf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/daf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "daf_lane"
lef = "build/daf_lane/views/daf_lane.lef"
gds = "build/daf_lane/final.gds"
lib = { slow = "build/daf_lane/views/daf_lane_slow.lib", typical = "build/daf_lane/views/daf_lane_typical.lib", fast = "build/daf_lane/views/daf_lane_fast.lib" }

[[macro]]
name = "daf_assoc"
lef = "build/daf_assoc/views/daf_assoc.lef"
gds = "build/daf_assoc/final.gds"
lib = { slow = "build/daf_assoc/views/daf_assoc_slow.lib", typical = "build/daf_assoc/views/daf_assoc_typical.lib", fast = "build/daf_assoc/views/daf_assoc_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Ports outside the specification's interfaces: the reset of the fabric, test ports, clocks
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.125]        # released on a fabric_clk edge, as an AHB input
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fabric_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Shift mode: every port at 40% of the tester's period, so that an input-to-output path (the core
# reset clearing mrg_valid and det_ready) fits in one cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's branch of the tree to another's, inserted by the flow"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and never signals an error: hreadyout is tied to 1 and hresp to OKAY (interface notes, register interface)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word-sized accesses are decoded, so the byte address is not read; htrans[1] alone tells an active transfer (NONSEQ and SEQ are treated alike); bursts and protection are not used; no register has a field above bit 19 of hwdata"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.commit_request", "u_control.commit_acknowledge", "u_control.status_request", "u_control.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration commit and the status snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_assoc.scan_in", "u_lane*.scan_in"]
reason = "the scan inputs reach only the SI pins of the partitions' first scan flops; with scan_en low in func mode the SDFH next state is the inverse of D, so no value on them is captured, and their setup is cut in func mode for that reason; shift mode times them against core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.commit_range_shift", "u_control.commit_azimuth_shift", "u_control.commit_weight_range", "u_control.commit_weight_velocity", "u_control.commit_weight_azimuth", "u_control.commit_gate"]
reason = "configuration held in fabric_clk while commit_request is high; core_clk loads it only after its synchronized copy of the request"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_*"]
reason = "status snapshot held in core_clk while status_request is high; fabric_clk loads it only after its synchronized copy of the request"
