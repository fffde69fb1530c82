include = ["signoff/jambolan_vld_b.limits.toml", "signoff/power_sources.toml"]
name = "jambolan_vld-b"
design = "build/a1/design.json"

[files]
synth = "build/a1/synth/jambolan_vld.v"
def = "build/eco_b/jambolan_vld_b.def"
gds = "build/eco_b/gds/jambolan_vld_b.gds"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/eco_b/power_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and their test_mode gates are added after synthesis"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_stream_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so each reset port drives its own domain directly while the tester holds the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.write_pointer_gray", "u_packet.read_pointer_gray"]
reason = "FIFO pointers in Gray code, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_stream_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through each domain's synchronizer"

[frozen]
start = "build/a1/backend/eco/jambolan_vld.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision B is an ECO on revision A1's final layout: the clock tree, SRAMs, pins and power grid are frozen with the RTL, so only sizes and buffers may change and no cell may move. TopMetal1 and TopVia1 carry only the grid. The ECO keeps every cell of revision A1 at its size and on its site."
