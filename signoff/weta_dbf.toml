include = ["signoff/weta_dbf.limits.toml", "signoff/weta_dbf.bumps.toml"]
design = "design.json"

[files]
synth = "build/weta_dbf/results/asap7/weta_dbf/base/1_2_yosys.v"
odb = "build/weta_dbf/results/asap7/weta_dbf/base/6_final.odb"
gds = "build/weta_dbf/results/asap7/weta_dbf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/weta_dbf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weta_dbf.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "dbf_engine"
lef = "build/weta_dbf/views/dbf_engine.lef"
gds = "build/weta_dbf/views/dbf_engine.gds"
lib = { slow = "build/weta_dbf/views/dbf_engine_slow.lib", typical = "build/weta_dbf/views/dbf_engine_typical.lib", fast = "build/weta_dbf/views/dbf_engine_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each raw reset enters two-flop reset synchronizers of non-scan cells that assert at once and release on the second edge of their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.request_toggle", "u_regs.u_bridge.ack_toggle"]
reason = "one access a toggle; the request and the acknowledge toggle each enter a two-flop synchronizer in the other clock and are compared with the last value seen there"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_reset.u_second", "u_reg_bridge_reset.u_second"]
reason = "each bridge half starts accesses only once a two-flop synchronizer shows the other half out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_we", "u_regs.u_bridge.held_addr", "u_regs.u_bridge.access_wdata", "u_regs.u_bridge.held_rdata"]
reason = "held words, named by the nets they drive: loaded with their toggle, read only once the synchronized toggle has changed, and stable until the other half answers; the write enable and address are taken into clk flops then, and the write data is written a cycle later"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low and reads no scan_in"

[[allow]]
what = "unread_input"
names = ["meta_in_data[96]", "meta_in_data[97]", "meta_in_data[98]", "meta_in_data[99]", "meta_in_data[100]", "meta_in_data[101]", "meta_in_data[102]", "meta_in_data[103]", "meta_in_data[104]", "meta_in_data[105]", "meta_in_data[106]", "meta_in_data[107]", "meta_in_data[108]", "meta_in_data[109]", "meta_in_data[110]", "meta_in_data[111]", "meta_in_data[112]", "meta_in_data[113]", "meta_in_data[114]", "meta_in_data[115]", "meta_in_data[116]", "meta_in_data[117]", "meta_in_data[118]", "meta_in_data[119]", "meta_in_data[120]", "meta_in_data[121]", "meta_in_data[122]", "meta_in_data[123]", "meta_in_data[124]", "meta_in_data[125]", "meta_in_data[126]", "meta_in_data[127]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 127:96 of the metadata unit are reserved and ignored, and no writable register has a field in reg_wdata bits 15:14 or 31:30 (doc/interface.rst, Metadata input and Register map)"

[[mutants.keep]]
module = "dbf_eng_path"
reason = "tool: Yosys writes the part-select writes of side_blocks, whose offsets depend on the edge direction, as part-selects with a negative base, and Verilator 5.046 reads those as zero, so with no mutant on every run fails on the engine's data; tried again with signoff 1.6d three times, the last on commit 5f36a91 without this entry, with the same failure (BENCH FAIL at output beat 0 of the dense case with no mutant on)"
