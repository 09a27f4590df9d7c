include = "signoff/niter_pfx.limits.toml"
design = "design.json"

[vars]
layout = "build/pnr"
netlist = "build/synth"

[files]
synth = "$netlist/niter_pfx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/niter_pfx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/niter_pfx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the completer ignores the APB protection attributes, as the interface specifies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asynchronous at its pin and reaches only the reset synchronizer of its own domain, which samples rst_n on clk at its fall and its rise, and asserts presetn at once and releases it on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req*", "u_regs.ack*", "u_core_reset_sync.stage2*", "u_apb_reset_sync.stage2*"]
reason = "the handshake request and acknowledge and each domain's synchronized reset reach the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr*", "u_apb.wdata*", "u_apb.write*", "u_apb.strb*", "u_regs.rdata*", "u_regs.err*"]
reason = "the access is held stable while the request is high, and the answer while the acknowledge is high, and each is loaded only after its synchronized qualifier"

# the clocks and resets are driven in the functional mode too, like the other south pins
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# the chain ends keep their shift budget in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
