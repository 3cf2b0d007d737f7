# sylhet_dof: sign-off settings of the top level that its ECO layouts share
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/sylhet_dof.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sylhet_dof.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sylhet_dof.capture.sdc"]

# the kit's own LEFs, which hold the TopMetal via rules that the grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the hardened tile, six instances
[[macro]]
name = "dof_tile"
lef = "build/dof_tile/dof_tile.lef"
gds = "build/dof_tile/final.gds"
lib = { slow = "build/dof_tile/dof_tile_slow.lib", typical = "build/dof_tile/dof_tile_typ.lib", fast = "build/dof_tile/dof_tile_fast.lib" }

# scan ports in func: the scan data keep the stream budget and are cut there
# by a false path because no flop takes scan data in func; scan_en and
# scan_mode are held at 0 by case analysis and have no path
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# the stream and APB ports keep their func budgets in shift and capture,
# where their paths are those of func
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# In capture the tester drives both resets as it drives the scan ports, and
# scan_mode takes them past their synchronizers to every flop.
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["capture"]
input_ns = [0.0, 16.0]

# drivers and loads of every port, from the interface document
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# clock-domain crossings: the settings and status handshakes and the
# self-test's request and result
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_request", "u_apb.status_ack", "u_settings_rx.settings_ack", "u_status_tx.status_request", "u_settings_rx.core_alive"]
reason = "the handshake toggles and the core_alive level, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.send_settings", "u_apb.send_clear"]
to = ["u_settings_rx.settings_word", "u_settings_rx.clear_error"]
reason = "the send register is held from its request toggle to the acknowledge, and the core copies it when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_status_tx.status_word"]
to = ["u_apb.status_copy"]
reason = "the status word is held from its request toggle to the acknowledge, and the APB side copies it when the synchronized request changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_mbist_apb.mbist_request", "u_mbist.mbist_done"]
reason = "the self-test's request and done levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_mbist_apb.control_backgrounds", "u_apb.u_mbist_apb.inject_*"]
to = ["u_mbist.config_*"]
reason = "the self-test configuration is held while busy, and the core copies it through a clock gate that the rise of the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_*", "u_mbist.capture"]
to = ["u_apb.u_mbist_apb.copy_*"]
reason = "the self-test result is held from the rise of mbist_done until the next run starts, and the APB side copies it through a clock gate that the synchronized mbist_done opens"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "asynchronous resets, asserted at once and released through a two-flop synchronizer in their own clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "scan_mode bypasses the reset synchronizers in shift, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "presetn"]
reason = "scan_mode bypasses the reset synchronizers in capture, where the tester drives each reset as a data input of its own clock, timed for recovery and removal"

[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["scan_in"]
reason = "scan data is never taken in func or capture, where scan_en holds every scan mux on its functional input"

# structure: write data bits that no field uses (every read data bit is
# used, since the self-test's syndrome and read word fill all 32)
[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[15]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "write data bits of no register field"

# The reduction's two carry rows, carry_e11 and weight_carry_e11, are
# declared from bit 1. The rtl check's reading of the RTL numbers the bits of
# carry_e11, an array of three rows, from 0, while the netlist keeps bits 1
# to 27, so the check pairs them one bit apart and bit 27 has no partner.
# weight_carry_e11, a single row, pairs without the entry (run record *The
# rtl check's retimed rows*). What the listed rows feed rests on the check's
# random cycles; the placed netlist is proved equal to the RTL by the
# equivalence step of CI.
[[retimed]]
registers = ["u_reduce.carry_e11*", "u_reduce.weight_carry_e11*"]
reason = "register bits renumbered by synthesis (carry rows declared from bit 1); proved equal to the RTL by the equivalence check of the placed netlist"

# The line SRAMs run on a model of our own with the kit's function, in
# which the testbench can change a stored bit (self-test cases).
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/dof_sram_model.sv"]
