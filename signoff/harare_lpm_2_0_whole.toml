include = "signoff/harare_lpm.limits.toml"

# Release 2.0 with power and IR drop on the whole workload run, for comparison with the traffic window only;
# release 2.0 is signed off by signoff/harare_lpm_2_0.toml.
design = "design.json"

[vars]
layout = "build/release_2_0"

[files]
synth = "build/synth_2_0/harare_lpm.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Grade's derived Liberty set, made by make grade
[[corner]]
name = "SS"
lib = ["build/grade/lib/asap7sc7p5t_*_SS_*.lib"]

[[corner]]
name = "TT"
lib = ["build/grade/lib/asap7sc7p5t_*_TT_*.lib"]

[[corner]]
name = "FF"
lib = ["build/grade/lib/asap7sc7p5t_*_FF_*.lib"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]
lib = { SS = "build/grade/lib/fakeram7_2048x39_SS.lib", TT = "build/grade/lib/fakeram7_2048x39_TT.lib", FF = "build/grade/lib/fakeram7_2048x39_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is ignored, as the interface specifies"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.chain"]
modes = ["func"]
reason = "core reset input, synchronised in three stages on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.chain"]
modes = ["func"]
reason = "APB reset input, synchronised in two stages on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.answer_toggle"]
reason = "toggle handshake of table operations: three stages into clk, two into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["table_reset"]
reason = "core reset state, seen on the APB side so that core accesses fail at once during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_op", "u_cdc.held_level", "u_cdc.held_bank", "u_cdc.held_index", "u_cdc.held_data"]
reason = "held request, loaded a pclk cycle before the request toggle flips and captured on clk once the synchronised toggle differs from the answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_outcome", "u_cdc.answer_data", "u_cdc.answer_aborted"]
reason = "held answer, loaded at the same clk edge as the answer toggle, on exec_done or in core reset. The APB side takes it only on done, which comes from the second stage of the answer toggle's two-stage pclk synchroniser, so it is sampled at least a pclk period after its launch, and the clk to pclk max delay bounds its flight to 869.5 ps"

# Release 2.0: clock gating for power, a new layout inside release 1.2's outline and pins
# Cells are free to move, so only the outline and the pins are frozen, which the top's abstract needs.
[frozen]
start = "build/eco_1_2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps release 1.2's outline, ports, pins and pin order, so the top's abstract keeps its pins"
