# Mealybug-PCU line slice, hardened eight times in the top
include = "signoff/pcu_slice.limits.toml"
design = "designs/pcu_slice.json"

# The flow's work area; -D work=... judges another run of the same flow
[vars]
work = "build/pcu_slice"
# the routed slice after its ECO; -D variant=base judges it as routed
variant = "eco"

[files]
synth = "$work/results/asap7/pcu_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/pcu_slice/$variant/6_final.odb"
gds = "$work/results/asap7/pcu_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_slice.sdc"]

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

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer for scan_mode to bypass; the port keeps the slice's scan interface equal to the top's"

# Slice port budgets: every port is registered at the slice edge, and the top
# takes 600 ps of each 1000 ps cycle to reach the pins from its channels.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
