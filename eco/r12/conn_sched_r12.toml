# Connection scheduler sign-off configuration, release 1.2
include = ["signoff/conn_sched.limits.toml", "signoff/conn_sched.power.toml"]
name = "conn_sched"
design = "build/r12/src/design.json"
patience = 4

[files]
synth = "build/r12/synth/conn_sched.v"
odb = "build/flow/results/asap7/conn_sched/r12t/6_final.odb"
gds = "build/flow/results/asap7/conn_sched/r12t/6_final.gds"

# Release 1.2 is a functional ECO on the routed database of release 1.1
[frozen]
start = "build/r11/src/build/flow/results/asap7/conn_sched/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["g_phy*.u_conn/_*_", "u_csr/_*_", "u_csr/wire23182", "u_csr/place12244"]
reason = "the patch removes 668 synthesis gates of the connection managers and the register file whose loads moved to the copied cones, and the two repair buffers u_csr/wire23182 and u_csr/place12244 on those nets (build/r12/patch/patch.json lists each)"

# restricted cell list
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# corners on the restricted cell list
[[corner]]
name = "SS"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib"]

[[corner]]
name = "TT"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib"]

[[corner]]
name = "FF"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib"]

# ports the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz, tester budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Power: the workload run with the register clock at its signed-off 20 ns throughout (the bench's
# own runs speed it up for the target writes), averaged over the sustained traffic and its drain.
[power]
workload = "test=workload +setup_reg_period_ns=20 +limit_us=1000"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.u_sync.stage_meta"]
reason = "raw core reset into its two-flop reset synchronizer, asserted at once and released on core_clk"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_rst.u_sync.stage_meta"]
reason = "raw link reset into its two-flop reset synchronizer, asserted at once and released on link_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst.u_sync.stage_meta"]
reason = "raw register port reset into its two-flop reset synchronizer, asserted at once and released on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_phy[*].u_evt.read_gray", "g_phy[*].u_evt.write_gray"]
reason = "Gray-coded pointers of the sixteen link event FIFOs, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.ack_core"]
reason = "four-phase request and acknowledge of the register port, each a flop into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["link_hold", "u_core_rst.u_sync.data_out"]
reason = "reset status of each domain, a flop into a two-flop synchronizer that the other domain reads"

[[crossing]]
scheme = "qualified"
from = ["g_phy[*].u_evt.storage"]
to = ["g_phy[*].u_evt.core_event"]
reason = "event FIFO words, read on core_clk only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_addr", "u_csr.reg_state_write", "u_csr.sas_wdata"]
reason = "register request fields, held on reg_clk from the request until the acknowledge and taken on core_clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_core"]
to = ["u_csr.csr_rdata"]
reason = "read data, held on core_clk while the acknowledge is high and loaded on reg_clk by the synchronized acknowledge"
