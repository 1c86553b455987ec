include = "signoff/kokyu_lin_low.limits.toml"
design = "request/design.json"

[files]
synth = "build/request/reference/kokyu_lin.v"
def = "build/request/back/6_final.def"
gds = "build/request/back/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["build/request/constraints/kokyu_lin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/request/constraints/kokyu_lin_shift.sdc"]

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
from = ["u_apb_slave.req_q", "u_apb_cdc.ack_q", "spare_g019_flop_0"]
reason = "request and acknowledge levels of the APB four-phase handshake, and the level that holds from a seen request or a command's acceptance until its acknowledge falls (u_apb_cdc.held_q, a spare flop of the layout)"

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
from = ["spare_g008_flop_0"]
reason = "the live flag of the request word (u_apb_slave.live_q, a spare flop of the layout) rises with the word before the request is synchronized and is held like it; it enters only the acceptance, which the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rsp_rdata_q", "u_reg_file.rsp_error_q"]
to = ["u_apb_slave.rdata_q", "u_apb_slave.rsp_error_q"]
reason = "the response is held while the acknowledge is high and loaded when the synchronized acknowledge rises"

# METAL-ONLY CHANGE
# Release 1.7 is release 1.6's layout with more spare cells joined to the APB crossing by new
# wiring on M2 to M5. Every cell stays in its place with its master, and M6, M7, their vias and
# the supply grid's top layers stay as they are. M1 is not held, because each new via to a cell's
# pin adds its enclosure there, on the pin's own shape; the list of masks shows M1 unchanged.

[frozen]
start = "build/cdc/back/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V0", "V5", "M6", "V6", "M7", "M8", "M9", "V7", "V8"]
reason = "release 1.7 mends the APB request crossing in metal alone on release 1.6's routed layout, as a drop-in for it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27

# FAULTS

# a used spare input put back on its group's tie net in the final layout
[[fault]]
name = "spare_tied_back"
build = "python3 tests/faults/metal_tie_back.py build/request/back/6_final.def spare_g020_nand2_0/B"
command = "make request-check-plan"
says = "is still tied"
needs = ["build/request/back/6_final.def"]

# one wire of a net outside the change moved one track
[[fault]]
name = "wire_moved"
build = "python3 tests/faults/metal_wire_moved.py build/request/back/6_final.def build/request/connections.csv"
command = "make request-compare"
says = "untouched nets have new wiring"
needs = ["build/request/back/6_final.def", "build/request/connections.csv", "build/cdc/back/6_final.def"]

# a spare flop moved, against the committed digest of release 1.5's placement
[[fault]]
name = "base_moved"
build = "python3 tests/faults/spare_unfixed.py build/request/back/6_final.def"
command = "make request-check-base"
says = "placement differs"
needs = ["build/request/back/6_final.def"]

# dout_2[5] moved one M5 track east in the LEF abstract of release 1.7
[[fault]]
name = "lef_pin_shift"
build = "python3 tests/faults/lef_pin_shift.py build/request/handoff/kokyu_lin.lef"
command = "make request-check-lef"
says = "FAIL dout_2[5]"
needs = ["build/request/handoff/kokyu_lin.lef", "build/eco/handoff/kokyu_lin.lef"]

# every second RVT logic cell of the final layout renamed to its SLVT twin
[[fault]]
name = "vt_swap"
build = "python3 tests/faults/vt_swap.py build/request/back/6_final.def"
command = "make request-check-vt"
says = "vt_share: FAIL SLVT"
needs = ["build/request/back/6_final.def"]

# a spare flop moved off its fixed site in the final layout
[[fault]]
name = "spare_unfixed"
build = "python3 tests/faults/spare_unfixed.py build/request/back/6_final.def"
command = "make request-check-plan"
says = "is not fixed"
needs = ["build/request/back/6_final.def"]

# every second RVT logic cell renamed to its SLVT twin, against the bound on leakage at SS
[[fault]]
name = "vt_leakage"
build = "python3 tests/faults/vt_swap.py build/request/back/6_final.def"
command = "make request-check-power"
says = "power_limits: FAIL leakage"
needs = ["build/request/back/6_final.def", "build/request/handoff/kokyu_lin.v", "build/request/handoff/kokyu_lin_ss.spef", "build/request/handoff/kokyu_lin_tt.spef", "build/request/back/6_final.odb", "build/metal/back/6_final.odb", "build/metal/handoff/kokyu_lin.v", "build/metal/handoff/kokyu_lin_tt.spef"]
