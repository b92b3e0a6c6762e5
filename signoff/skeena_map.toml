include = "signoff/skeena_map.limits.toml"
design = "designs/skeena_map.json"
patience = 4

# the hold ECO reads sign-off's parasitics of the layout before it
[vars]
def_stage = "final"

[files]
synth = "build/skeena_map/synth.v"
def = "build/skeena_map/$def_stage.def"
gds = "build/skeena_map/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/skeena_map/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skeena_map/shift.sdc"]

# drivers and loads stand in for those that the specification leaves open, and
# shift keeps the functional budgets against the test clock
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.06, 1.6]

[[timing.port]]
name = "line_*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "client_partition"
lef = "build/client_partition/abstract/client_partition.lef"
gds = "build/client_partition/final.gds"
lib = { slow = "build/client_partition/abstract/client_partition_SS.lib", typical = "build/client_partition/abstract/client_partition_TT.lib", fast = "build/client_partition/abstract/client_partition_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_open", "u_register_port.ack_open"]
reason = "request and acknowledge of the four-phase register handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_addr", "u_register_port.held_wdata", "u_register_port.held_rdata"]
reason = "address, write flag and write data are held until the request has crossed, read data until the acknowledge has"

# the partitions synchronize their own resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_partition*"]
reason = "reset pins pass unsynchronized to the partitions, whose own reset_sync releases them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition*"]
reason = "the partition chains take the top's scan pins directly, and these are still in functional mode"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
