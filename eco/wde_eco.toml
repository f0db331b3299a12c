include = "signoff/wde.limits.toml"
design = "build/eco/sources/design.json"
patience = 4

# Release 1.2 is the stall cause ECO on the routed database of release 1.1. Its results are a flow variant of
# their own, and its sources the patched copy that make eco-sources writes.
[vars]
results = "build/flow/results/asap7/wde/eco"
start = "build/flow/results/asap7/wde/base"
views = "build/eco/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# AREA AND POWER
# Release 1.2 keeps release 1.1's bounds and its die, and no cell of release 1.1 moves.
[[goal]]
figure = "cell_area_um2"
max = 10500

[[goal]]
figure = "power_mw"
max = 61.0

[[goal]]
figure = "die_area_um2"
max = 32551

[[goal]]
figure = "cells_moved"
max = 0

# FROZEN LAYOUT
# Every cell of release 1.1 keeps its place and master, and its clock tree keeps its cells. The ECO removes
# the gates that drove only the old inputs of the register file's read data and error response (Yosys's
# numbered gates of u_regs and three of its repair buffers), and the filler and decap cells under the new
# cells, which the command does not count. The 259 new flops hang in groups of at most 16 on new buffers
# (eco_clock_buffer_N), since the new flops as sinks of the leaves themselves broke the clock slew limit in
# two builds (289 ps and 67 ps at TT): those of clk on one new branch, fed through a chain of new buffers
# from the one net of the tree above every original flop that drives one buffer alone, and those of pclk on
# buffers that are sinks of the nearest leaf. Those nets gain a pin each and are routed again.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs/_*_", "u_regs/place*", "eco_clock_buffer_*",
          "u_ctrl/input_wait_count*", "u_ctrl/result_wait_count*", "u_ctrl/input_cause_q*",
          "u_ctrl/result_cause_q*", "u_ctrl/u_stall_copy/*", "u_regs/copy_input_wait_count_q*",
          "u_regs/copy_result_wait_count_q*", "u_regs/shadow_input_wait_count_q*",
          "u_regs/shadow_result_wait_count_q*",
          "u_status/status_word[66]$_SDFFE_PP0P_",
          "u_status/status_word[67]$_SDFFE_PP0P_",
          "u_status/status_word[68]$_SDFFE_PP0P_",
          "u_status/status_word[69]$_SDFFE_PP0P_",
          "u_status/status_word[70]$_SDFFE_PP0P_",
          "u_status/status_word[71]$_SDFFE_PP0P_",
          "u_status/status_word[72]$_SDFFE_PP0P_",
          "u_status/status_word[73]$_SDFFE_PP0P_",
          "u_status/status_word[74]$_SDFFE_PP0P_",
          "u_status/status_word[75]$_SDFFE_PP0P_",
          "u_status/status_word[76]$_SDFFE_PP0P_",
          "u_status/status_word[77]$_SDFFE_PP0P_",
          "u_status/status_word[78]$_SDFFE_PP0P_",
          "u_status/status_word[79]$_SDFFE_PP0P_",
          "u_status/status_word[80]$_SDFFE_PP0P_",
          "u_status/status_word[81]$_SDFFE_PP0P_",
          "u_status/status_word[82]$_SDFFE_PP0P_",
          "u_status/status_word[83]$_SDFFE_PP0P_",
          "u_status/status_word[84]$_SDFFE_PP0P_",
          "u_status/status_word[85]$_SDFFE_PP0P_",
          "u_status/status_word[86]$_SDFFE_PP0P_",
          "u_status/status_word[87]$_SDFFE_PP0P_",
          "u_status/status_word[88]$_SDFFE_PP0P_",
          "u_status/status_word[89]$_SDFFE_PP0P_",
          "u_status/status_word[90]$_SDFFE_PP0P_",
          "u_status/status_word[91]$_SDFFE_PP0P_",
          "u_status/status_word[92]$_SDFFE_PP0P_",
          "u_status/status_word[93]$_SDFFE_PP0P_",
          "u_status/status_word[94]$_SDFFE_PP0P_",
          "u_status/status_word[95]$_SDFFE_PP0P_",
          "u_status/status_word[96]$_SDFFE_PP0P_",
          "u_status/status_word[97]$_SDFFE_PP0P_",
          "u_status/status_word[98]$_SDFFE_PP0P_",
          "u_status/status_word[99]$_SDFFE_PP0P_",
          "u_status/status_word[100]$_SDFFE_PP0P_",
          "u_status/status_word[101]$_SDFFE_PP0P_",
          "u_status/status_word[102]$_SDFFE_PP0P_",
          "u_status/status_word[103]$_SDFFE_PP0P_",
          "u_status/status_word[104]$_SDFFE_PP0P_",
          "u_status/status_word[105]$_SDFFE_PP0P_",
          "u_status/status_word[106]$_SDFFE_PP0P_",
          "u_status/status_word[107]$_SDFFE_PP0P_",
          "u_status/status_word[108]$_SDFFE_PP0P_",
          "u_status/status_word[109]$_SDFFE_PP0P_",
          "u_status/status_word[110]$_SDFFE_PP0P_",
          "u_status/status_word[111]$_SDFFE_PP0P_",
          "u_status/status_word[112]$_SDFFE_PP0P_",
          "u_status/status_word[113]$_SDFFE_PP0P_",
          "u_status/status_word[114]$_SDFFE_PP0P_",
          "u_status/status_word[115]$_SDFFE_PP0P_",
          "u_status/status_word[116]$_SDFFE_PP0P_",
          "u_status/status_word[117]$_SDFFE_PP0P_",
          "u_status/status_word[118]$_SDFFE_PP0P_",
          "u_status/status_word[119]$_SDFFE_PP0P_",
          "u_status/status_word[120]$_SDFFE_PP0P_",
          "u_status/status_word[121]$_SDFFE_PP0P_",
          "u_status/status_word[122]$_SDFFE_PP0P_",
          "u_status/status_word[123]$_SDFFE_PP0P_",
          "u_status/status_word[124]$_SDFFE_PP0P_",
          "u_status/status_word[125]$_SDFFE_PP0P_",
          "u_status/status_word[126]$_SDFFE_PP0P_",
          "u_status/status_word[127]$_SDFFE_PP0P_",
          "u_status/status_word[128]$_SDFFE_PP0P_",
          "u_status/status_word[129]$_SDFFE_PP0P_"]
reason = "functional ECO: swept gates of the changed registers' old cones, fill under new cells, and new flops on existing clock leaves"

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

# The cause shadows load from the copy inside the pclk domain, so they receive nothing from this crossing,
# and the command fails a listed name that no crossing reaches (build g6 of run r25).
[[crossing]]
scheme = "qualified"
from = ["u_status.status_word"]
to = ["u_regs.copy_pass_count_q", "u_regs.copy_running_q", "u_regs.copy_stall_count_q", "u_regs.copy_stopped_q",
      "u_regs.copy_input_wait_count_q", "u_regs.copy_result_wait_count_q"]
reason = "the core's status word changes with the acknowledge toggle, and the APB side loads it two pclk edges after the synchronized toggle; in this design a core reset also clears the word while the old acknowledge level still qualifies it, which the sources after this ECO mend"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_width", "u_regs.cfg_passes", "u_regs.cfg_length"]
to = ["u_ctrl.width_code", "u_ctrl.passes_last", "u_ctrl.groups_last", "u_ctrl.vector_beats_last"]
reason = "a write to the configuration needs the enable at 0 and the core stopped, and the core loads it when the synchronized enable starts a job; presetn changes the enable and the configuration at the same pclk edge, so in this design a start in the synchronizer's delay can load a changing configuration, which the sources after this ECO mend"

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
committed = "eco/views/wde.lef"
built = "$views/wde.lef"

[[rebuilt]]
committed = "eco/views/wde_ss.lib"
built = "$views/wde_ss.lib"

[[rebuilt]]
committed = "eco/views/wde_ff.lib"
built = "$views/wde_ff.lib"

[[rebuilt]]
committed = "eco/views/wde_func_ss.sdc"
built = "$views/wde_func_ss.sdc"

[[rebuilt]]
committed = "eco/views/wde_func_ff.sdc"
built = "$views/wde_func_ff.sdc"

[[rebuilt]]
committed = "eco/views/wde_shift_ss.sdc"
built = "$views/wde_shift_ss.sdc"

[[rebuilt]]
committed = "eco/views/wde_shift_ff.sdc"
built = "$views/wde_shift_ff.sdc"
