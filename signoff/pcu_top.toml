# Mealybug-PCU top: sequencer, register port, fan-out, gather and eight slices
include = ["signoff/pcu_top.limits.toml", "signoff/pcu_top.bumps.toml"]
design = "designs/pcu_top.json"

# Eight slices and a 768 x 384 um die: the tools get three times their usual time
patience = 3

# The flow's work areas of the top and the slice; -D judges other runs
# The routed top that signs off is its last ECO stage, the flat timing swap round
[vars]
work = "build/pcu_top"
slice = "build/pcu_slice"
variant = "eco_flat_swap"

[files]
synth = "$work/results/asap7/pcu_top/base/1_2_yosys.v"
odb = "$work/results/asap7/pcu_top/$variant/6_final.odb"
gds = "$work/results/asap7/pcu_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_top.sdc"]

# The hardened slice, as the top sees it
[[macro]]
name = "pcu_slice"
lef = "$slice/views/pcu_slice.lef"
gds = "$slice/results/asap7/pcu_slice/eco/6_final.gds"
lib = { slow = "$slice/views/pcu_slice_slow.lib", typical = "$slice/views/pcu_slice_typical.lib", fast = "$slice/views/pcu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The register clock's own scan chain: the tester drives it at the shift rate,
# so it takes 30% of the 10 ns period in every mode.
[[timing.port]]
name = ["scan_in[67]", "scan_out[67]"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan pins on clk in func: 30% of the core cycle, timed in a single cycle.
# The SDC cuts scan_in in func, so this binds scan_out alone there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Shift mode: the functional ports keep their func budgets, the scan pins 30%
# of the 10 ns shift cycle.
# Shift: the tester drives both resets through the synchronizer bypass.
[[timing.port]]
name = ["rst_n", "reg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["bf_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["env_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cap_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Register addresses are byte addresses of 32-bit registers, so the two low
# bits select nothing
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address of 32-bit registers; reg_addr[1:0] are ignored by the register map"

# Crossings between reg_clk and clk in the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level", "u_reg_port.request"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_reset_in_core.meta", "u_reg_port.u_reg_reset_sync.meta"]
reason = "register reset pin into its reset synchronizers on reg_clk and on clk"

# func cuts scan_in, so the search takes those pins as asynchronous
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "each scan_in pin reaches only the SI pin of the first flop of one slice chain, which loads nothing while scan_en is low; func cuts the pins for that reason, and shift times them against clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_reg_port.u_core_reset_in_reg.meta"]
reason = "core reset pin into its reset synchronizers on clk and on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held on clk from the access until the request falls; reg_rdata loads it only once the synchronized acknowledge has risen"

# The coefficient word register loads the held write data on every cycle
[[crossing]]
scheme = "other"
from = ["u_reg_port.access_wdata"]
to = ["u_coef_loader.coef_data"]
reason = "coef_data samples the held write data every cycle and is read only with coef_valid, which rises one cycle after the write strobe that follows the synchronized request; the host holds the data from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "held by the host on reg_clk from the request until the acknowledge; clk samples them only after the synchronized request"
