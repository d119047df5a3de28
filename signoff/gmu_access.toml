# Access unit partition sign-off
include = "signoff/gmu_access.limits.toml"
design = "designs/gmu_access.json"

[files]
synth = "build/gmu_access/synth.v"
odb = "build/gmu_access/final.odb"
gds = "build/gmu_access/final.gds"
def = "build/gmu_access/final.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The lock partition's RAM stands in the tile's bench around this block
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gmu_access.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmu_access.sdc"]

# Budget set 2, from flat timing on set 1. The core links get the
# specification's 470 ps plus what the tile's clock tree and wires take
# (0.530 ns in with 25 ps of hold below the clock, 0.510 ns out); every
# other tile-facing port 60% of the clk period outside, the cfg_ inputs
# against clk_reg, and more on the request's valid and destination and the
# dropped flag, which the tile's switch and drop counter take late; the
# tester gets 4.25 ns in shift. The reasons stand in the integration notes
# under "Budget set 2".
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [-0.025, 0.530]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]

[[timing.port]]
name = "req_valid"
modes = ["func"]
output_ns = [0.0, 0.950]

[[timing.port]]
name = "req_dest*"
modes = ["func"]
output_ns = [0.0, 0.950]

[[timing.port]]
name = "rsp_dropped"
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, and the clock gates' test enables are tied to scan_mode then"

# The partition's own bench, against the ports alone
[[extra_bench]]
top = "gmu_access_tb"
files = ["tests/access/gmu_access_tb.sv"]
plusargs = ["+test=scrambler", "+test=locks", "+test=table", "+test=picker", "+test=retry", "+test=traffic",
            "+test=config_place", "+test=config_slot", "+test=fairness"]

# The top bit of each link's 4-bit response status: the interface's status
# codes run from 0 to 5 (Punakha-GMU interface, "Core links"), so it is 0 in
# every response
[[allow]]
what = "constant_output"
names = ["core_rsp_data[71]", "core_rsp_data[143]", "core_rsp_data[215]", "core_rsp_data[287]", "core_rsp_data[359]", "core_rsp_data[431]", "core_rsp_data[503]", "core_rsp_data[575]"]
reason = "status codes 0 to 5 leave bit 3 of every response status at 0"

# The spare field of each link's request word (bits 117:112), which the
# interface ignores, and the unit number, which no request or response of
# the unit carries, since the top routes by port
[[allow]]
what = "unread_input"
names = [
  "cfg_unit_id[0]", "cfg_unit_id[1]", "core_req_data[112]", "core_req_data[113]", "core_req_data[114]", "core_req_data[115]",
  "core_req_data[116]", "core_req_data[117]", "core_req_data[240]", "core_req_data[241]", "core_req_data[242]", "core_req_data[243]",
  "core_req_data[244]", "core_req_data[245]", "core_req_data[368]", "core_req_data[369]", "core_req_data[370]", "core_req_data[371]",
  "core_req_data[372]", "core_req_data[373]", "core_req_data[496]", "core_req_data[497]", "core_req_data[498]", "core_req_data[499]",
  "core_req_data[500]", "core_req_data[501]", "core_req_data[624]", "core_req_data[625]", "core_req_data[626]", "core_req_data[627]",
  "core_req_data[628]", "core_req_data[629]", "core_req_data[752]", "core_req_data[753]", "core_req_data[754]", "core_req_data[755]",
  "core_req_data[756]", "core_req_data[757]", "core_req_data[880]", "core_req_data[881]", "core_req_data[882]", "core_req_data[883]",
  "core_req_data[884]", "core_req_data[885]", "core_req_data[1008]", "core_req_data[1009]", "core_req_data[1010]", "core_req_data[1011]",
  "core_req_data[1012]", "core_req_data[1013]",
]
reason = "request bits 117:112 are the interface's ignored spare field, and cfg_unit_id names the copy for the top only"
