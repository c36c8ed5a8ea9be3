include = "signoff/lomond_dpdo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lomond_dpdo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lomond_dpdo.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# BENCH RUNS BEYOND THE TWELVE OF design.json
[[extra_bench]]
top = "lomond_dpdo_tb"
files = ["tb/lomond_dpdo_tb.sv"]
plusargs = ["+test=alone +reset=core +seed=21", "+test=alone +reset=fb +seed=22", "+test=alone +reset=apb +seed=23",
            "+test=late_burst +seed=12", "+test=apb_held +seed=13"]

# POWER
[power]
mode = "func"
workload = "test=workload,seed=1"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB4 protection attributes are accepted and ignored; the block makes no access depend on them"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_csr.ack", "u_csr.irq_core", "u_obs_capture.ack_level", "u_obs_capture.done_level",
  "u_reset_ctrl.u_apb_reset_sync.rst", "u_reset_ctrl.u_apb_to_core.q", "u_reset_ctrl.u_core_reset_sync.rst",
  "u_reset_ctrl.u_core_to_apb.q", "u_reset_ctrl.u_core_to_fb.q", "u_reset_ctrl.u_fb_reset_sync.rst",
  "u_reset_ctrl.u_fb_to_core.q", "u_sequencer.arm", "u_sequencer.busy"]
reason = "four-phase handshake levels, the interrupt status and the reset carries, each into a two-stage lomond_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fb_rst_n", "apb_rst_n"]
reason = "each reset pin is asynchronous and meets only two-stage synchronizers: its own domain's reset synchronizer and, for the reset handshake, one in each partner domain"

[[crossing]]
scheme = "qualified"
from = ["u_obs_capture.fb_status", "u_obs_capture.fb_tag"]
reason = "the feedback end code and phase tag are held from before the done level rises until the sequencer returns it"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.arm_tag"]
reason = "the phase tag is held from before the arm level rises until the writer acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.req_strb", "u_apb_bridge.req_addr"]
reason = "the APB request payload is held from before the request level rises until the core acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_error", "u_csr.ack_rdata"]
reason = "the read data and error flag are held from before the acknowledge level rises until the request falls"

# HAND-OFF VIEWS
# The text views that integration reads, committed by make handoff_commit and compared with those of the run.
[[rebuilt]]
committed = "handoff/lomond_dpdo.lef"
built = "build/flow/handoff/lomond_dpdo.lef"

[[rebuilt]]
committed = "handoff/lomond_dpdo.*.sdc"
built = "build/flow/handoff/lomond_dpdo.*.sdc"

[[rebuilt]]
committed = "handoff/lomond_dpdo_*.lib"
built = "build/flow/handoff/lomond_dpdo_*.lib"

[[rebuilt]]
committed = "handoff/lomond_dpdo.offsets.csv"
built = "build/flow/handoff/lomond_dpdo.offsets.csv"
