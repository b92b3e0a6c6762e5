include = "signoff/client_partition.limits.toml"
design = "designs/client_partition.json"

[files]
synth = "build/client_partition/synth.v"
def = "build/client_partition/final.def"
gds = "build/client_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/client_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/client_partition/shift.sdc"]

# port budgets of the plan, derived from the top's wires
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the top has no rx_clk register, so the lanes are timed from the rx_clk pin
[[timing.port]]
name = "lane_*"
input_ns = [0.06, 1.62]
against = "pin"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "gfp_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the partition holds no SRAM, but its bench runs the whole top
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_ingress.write_gray", "g_lane*.u_ingress.read_gray", "g_lane*.u_ingress.drop_toggle"]
reason = "ingress pointers in symmetric Gray code and the overflow toggle, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_ingress.g_entry*.value"]
reason = "an entry is held from its write until the write pointer that covers it has crossed"

# shift only shifts through scan flip-flops, which the crossing search skips,
# so the reset bypass of test mode needs no entry of its own
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the configuration bus carries 32 data bits to every partition, and the partition's registers use bits 0 to 6 and 16 to 31"

[power]
workload = "test=workload"
