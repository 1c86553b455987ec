include = "signoff/kokyu_lin_low.limits.toml"
design = "low/design.json"

[files]
synth = "build/low/flow/synth/kokyu_lin.v"
def = "build/low/back/6_final.def"
gds = "build/low/back/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["build/fast/constraints/kokyu_lin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/constraints/kokyu_lin_shift.sdc"]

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

# DROP-IN
# Release 1.5 takes release 1.4's place on the chip, so its ports, pin shapes, pin order and
# outline are release 1.4's.

[frozen]
start = "build/metal/back/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a drop-in for release 1.4: the grade laid out again at lower power with the same function, behind the same ports, pins and outline"

# FAULTS

# a spare flop moved off its fixed site in the final layout
[[fault]]
name = "spare_unfixed"
build = "python3 tests/faults/spare_unfixed.py build/low/back/6_final.def"
command = "make low-check-plan"
says = "is not fixed"
needs = ["build/low/back/6_final.def"]

# the same spare flop moved, against the committed digest of release 1.5's placement
[[fault]]
name = "base_moved"
build = "python3 tests/faults/spare_unfixed.py build/low/back/6_final.def"
command = "make low-check-base"
says = "placement differs"
needs = ["build/low/back/6_final.def"]

# dout_2[5] moved one M5 track east in the LEF abstract of release 1.5
[[fault]]
name = "lef_pin_shift"
build = "python3 tests/faults/lef_pin_shift.py build/low/handoff/kokyu_lin.lef"
command = "make low-check-lef"
says = "FAIL dout_2[5]"
needs = ["build/low/handoff/kokyu_lin.lef", "build/eco/handoff/kokyu_lin.lef"]

# every second RVT logic cell of the final layout renamed to its SLVT twin
[[fault]]
name = "vt_swap"
build = "python3 tests/faults/vt_swap.py build/low/back/6_final.def"
command = "make low-check-vt"
says = "vt_share: FAIL SLVT"
needs = ["build/low/back/6_final.def"]

# every second RVT logic cell renamed to its SLVT twin, against the bound on leakage at SS
[[fault]]
name = "vt_leakage"
build = "python3 tests/faults/vt_swap.py build/low/back/6_final.def"
command = "make low-check-power"
says = "power_limits: FAIL leakage"
needs = ["build/low/back/6_final.def", "build/low/handoff/kokyu_lin.v", "build/low/handoff/kokyu_lin_ss.spef", "build/low/handoff/kokyu_lin_tt.spef", "build/low/back/6_final.odb", "build/metal/back/6_final.odb", "build/metal/handoff/kokyu_lin.v", "build/metal/handoff/kokyu_lin_tt.spef"]
