include = "signoff/wde.limits.toml"
design = "design.json"
patience = 4

# The flow's results; another folder with the same three files is judged with -D results=FOLDER.
# The views that make views built from them are in views, which -D views=FOLDER moves too.
[vars]
results = "build/flow/results/asap7/wde/base"
views = "build/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# AREA AND POWER
# Release 1.1 recovers area and power on the same function, and its die may be no larger than release 1.0's.
[[goal]]
figure = "cell_area_um2"
max = 10500

[[goal]]
figure = "power_mw"
max = 61.0

[[goal]]
figure = "die_area_um2"
max = 32551

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wde_shift.sdc"]

# PORTS IN SHIFT MODE
# The specification budgets the ports in mode func. Shift keeps the same budgets, so that every port stays
# constrained, and the scan, clock and reset ports get their own entries.
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "wt_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_enable", "u_regs.status_request", "u_status.status_acknowledge"]
reason = "the enable and the two toggles of the status handshake each enter the other domain through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1_q", "u_regs.u_core_reset_sync.stage_1_q"]
reason = "rst_n enters the core through its reset synchronizer, and the APB side sees it through its own"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage_1_q"]
reason = "presetn enters the APB domain through its reset synchronizer"

# The cause shadows load from the copy inside the pclk domain, so they receive nothing from this crossing.
[[crossing]]
scheme = "qualified"
from = ["u_status.status_word"]
to = ["u_regs.copy_pass_count_q", "u_regs.copy_running_q", "u_regs.copy_stall_count_q", "u_regs.copy_stopped_q",
      "u_regs.copy_input_wait_count_q", "u_regs.copy_result_wait_count_q"]
reason = "the core's status word has no reset and changes only with the acknowledge toggle, and the APB side loads it two pclk edges after the synchronized toggle, never while it sees the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_width", "u_regs.cfg_passes", "u_regs.cfg_length"]
to = ["u_ctrl.width_code", "u_ctrl.passes_last", "u_ctrl.groups_last", "u_ctrl.vector_beats_last"]
reason = "the core loads the configuration only at the clk edge at which the synchronized enable starts a job; a write needs the enable at 0 and the core stopped, and presetn changes the configuration one pclk edge after the enable, when the synchronized enable is already 0"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and the interface ignores byte address bits 1:0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/wde.lef"
built = "$views/wde.lef"

[[rebuilt]]
committed = "views/wde_ss.lib"
built = "$views/wde_ss.lib"

[[rebuilt]]
committed = "views/wde_ff.lib"
built = "$views/wde_ff.lib"

[[rebuilt]]
committed = "views/wde_func_ss.sdc"
built = "$views/wde_func_ss.sdc"

[[rebuilt]]
committed = "views/wde_func_ff.sdc"
built = "$views/wde_func_ff.sdc"

[[rebuilt]]
committed = "views/wde_shift_ss.sdc"
built = "$views/wde_shift_ss.sdc"

[[rebuilt]]
committed = "views/wde_shift_ff.sdc"
built = "$views/wde_shift_ff.sdc"
