# Tile top sign-off
include = "signoff/gmu_tile.limits.toml"
design = "design.json"
related_clocks = [["clk", "clk_reg"]]

# The tile holds about 113,000 placed cells flat, and sign-off's OpenROAD
# audits of its constraints (sdc, constrained, exceptions) passed their
# time-out of one hour beside other runs in the release run M1, where the
# same layout had passed them alone in L11. Every tool's time-out is doubled.
patience = 2

[files]
synth = "build/gmu_tile/synth.v"
odb = "build/gmu_tile/final.odb"
gds = "build/gmu_tile/final.gds"

# The partitions are hardened blocks, each with its routed views. Every
# corner's Liberty was written in a session of its own, without a driving
# cell on the clock pin.
[[macro]]
name = "gmu_access"
lef = "build/gmu_access/gmu_access.lef"
gds = "build/gmu_access/final.gds"
lib = { SS = "build/gmu_access/gmu_access.SS.lib", TT = "build/gmu_access/gmu_access.TT.lib", FF = "build/gmu_access/gmu_access.FF.lib" }

[[macro]]
name = "gmu_lock"
lef = "build/gmu_lock/gmu_lock.lef"
gds = "build/gmu_lock/final.gds"
lib = { SS = "build/gmu_lock/gmu_lock.SS.lib", TT = "build/gmu_lock/gmu_lock.TT.lib", FF = "build/gmu_lock/gmu_lock.FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gmu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmu_tile.sdc"]

# Both reset pins are sampled by two-stage synchronizers, on assertion and release
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "regs_rst_n"]
modes = ["func"]
reason = "reset pins, asserted at any time by the chip's reset controller"

# Scan ports in functional mode, where scan_en and scan_mode are held at 0
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, and the clock gates' test enables are tied to scan_mode then"

# Fixed fields of the ports, each as the Punakha-GMU interface gives it
[[allow]]
what = "constant_output"
names = ["mem_arlen[*]", "mem_awlen[*]", "mem_arburst[*]", "mem_awburst[*]", "mem_wlast"]
reason = "every memory transfer is a single beat, LEN 0 with BURST INCR, so each write beat is the last (interface, Memory port)"

[[allow]]
what = "constant_output"
names = ["mem_arsize[2]", "mem_awsize[2]"]
reason = "an access is at most one 64-bit doubleword, SIZE 0 to 3, so the top bit of SIZE is 0 (interface, Memory port)"

[[allow]]
what = "constant_output"
names = ["regs_bresp[0]", "regs_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so the low bit of RESP is 0 (interface, Register port)"

[[allow]]
what = "constant_output"
names = ["noc_tx_flit[127]"]
reason = "bit 127 of a flit is spare and sent as 0 (interface, Network port, flit table)"

[[allow]]
what = "unread_input"
names = ["mem_bresp[0]", "mem_rresp[0]"]
reason = "OKAY and EXOKAY answer OK and SLVERR and DECERR answer ERROR, so RESP bit 1 alone decides (interface, Memory port)"

[[allow]]
what = "unread_input"
names = ["noc_rx_flit[127]"]
reason = "bit 127 of a flit is spare and ignored (interface, Network port, flit table)"

# Lockup latches of the tile's scan chains, placed by the tree stage at
# each hop between clk and clk_reg
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches on the launching flop's clock, open while it is low, so that a shift hop between the test clocks holds for half a shift period against the skew between their trees and pins; in func they feed only scan inputs, which scan_en = 0 deselects"

# The tile's scan inputs run straight to the partitions' scan_in pins. In
# func, scan_en is held at 0 by case analysis, so every scan flop takes its
# functional input, and the tile's SDC drops the setup check of these
# unselected paths while their hold check stays.
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_access*.scan_in*", "u_lock.scan_in*"]
modes = ["func"]
reason = "scan inputs, selected only in shift; in func scan_en = 0 deselects every scan input of the chains that they feed"

# Synthesis replaces the remote entries' lock tag bit by its constant: every
# write of the remote lock op sets tag.remote to 1, and the switch reads the
# op only while remote_lock_valid holds, after such a write. Only the RTL
# comparison's free start state tells the two apart.
[[retimed]]
registers = ["remote_lock[7]"]
reason = "tag.remote of the remote lock op is written 1 on every load and read only after one, so synthesis ties it to 1"
