include = "signoff/kokyu_lin.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/kokyu_lin.v"
def = "build/back/6_final.def"
gds = "build/back/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kokyu_lin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokyu_lin_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MUTANTS

[[mutants.keep]]
module = "fakeram_256x64"
reason = "the SRAM's simulation model stands for the macro; its unknown-value checks are its function"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word addressed, protection is not used, and no register has bits above 19"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_q", "u_apb_cdc.ack_q"]
reason = "request and acknowledge levels of the APB four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_apb_cdc.u_adc_reset_sync.stage1_q"]
modes = ["func"]
reason = "the clk_adc reset is also seen in clk_apb, through a plain two-flop chain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write_q", "u_apb_slave.req_addr_q", "u_apb_slave.req_wdata_q"]
to = ["u_apb_cdc.cmd_write_q", "u_apb_cdc.cmd_addr_q", "u_apb_cdc.cmd_wdata_q"]
reason = "the command word is held while the request is high and loaded through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rsp_rdata_q", "u_reg_file.rsp_error_q"]
to = ["u_apb_slave.rdata_q", "u_apb_slave.rsp_error_q"]
reason = "the response is held while the acknowledge is high and loaded when the synchronized acknowledge rises"

# FAULTS

# one clk_adc leaf net of the SS parasitics with fifty times its extracted capacitance
[[fault]]
name = "clock_net_cap"
build = "python3 tests/faults/clock_net_cap.py build/handoff/kokyu_lin_ss.spef"
command = "make check-clock-ss"
says = "FAIL clk_adc skew"
needs = ["build/back/6_final.odb", "build/handoff/kokyu_lin_ss.spef"]

# every second RVT logic cell of the final layout renamed to its SLVT twin
[[fault]]
name = "vt_swap"
build = "python3 tests/faults/vt_swap.py build/back/6_final.def"
command = "make check-vt"
says = "vt_share: FAIL SLVT"
needs = ["build/back/6_final.def"]

# late clock-to-output arc of dout_2[5] 50 ps slower in the SS timing model
[[fault]]
name = "shifted_arc"
build = "python3 tests/faults/shift_arc.py build/handoff/kokyu_lin_ss.lib"
command = "make check-views-ss"
says = "FAIL dout_2[5] clk_adc late"
needs = ["build/back/6_final.odb", "build/handoff/kokyu_lin_ss.spef"]

# scan input of one lane 2 flop left open in the hand-off netlist
[[fault]]
name = "cut_scan"
build = "python3 tests/faults/cut_scan.py build/handoff/kokyu_lin.v"
command = "make check-scan"
says = "forks or stops at net"
needs = ["build/handoff/kokyu_lin.v"]

# scan enable of the same flop tied low, so that the trace passes and the shift breaks chain 5
[[fault]]
name = "held_scan_enable"
build = "python3 tests/faults/tie_scan_enable.py build/handoff/kokyu_lin.v"
command = "make check-scan"
says = "scan_shift: FAIL"
needs = ["build/handoff/kokyu_lin.v"]

# reset term removed from the enable of the active coefficient set's clock gate
[[fault]]
patch = "tests/faults/reset_gate.patch"
command = "make check-reset"
says = "reset_x: FAIL"
needs = ["build/flow/synth/kokyu_lin.v"]

# final die made square at the same area
[[fault]]
name = "square_die"
build = "python3 tests/faults/square_die.py build/back/6_final.def"
command = "make check-outline"
says = "FAIL aspect"
needs = ["build/back/6_final.def", "build/flow/synth/kokyu_lin.v"]

# raw_1[0] moved 3.072 um west, out of the lane 1 column, in the placed layout
# The placement rule is a prerequisite of the check, so its inputs and outputs are copied too.
[[fault]]
name = "raw_pin_off_column"
build = "python3 tests/faults/move_pin.py build/flow/3_place.def 'raw_1[0]' -3.072"
command = "make check-floorplan"
says = "is outside the column of lane 1"
needs = ["build/flow/2_floorplan.def", "build/flow/3_place.def", "build/flow/3_place.odb", "build/flow/3_place.v"]

# dout_2[5] moved one M5 track east in the final layout
[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py build/back/6_final.def 'dout_2[5]' 0.048"
command = "make check-pins"
says = "FAIL dout_2[5] is at x"
needs = ["build/back/6_final.def"]
