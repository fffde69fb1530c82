include = ["signoff/jambolan_vld_b.limits.toml", "signoff/power_sources.toml"]
name = "jambolan_vld-b1"
design = "build/a2/design.json"

[files]
synth = "build/a2/synth/jambolan_vld.v"
def = "build/b1/route/jambolan_vld.def"
gds = "build/b1/gds/jambolan_vld.gds"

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

# revision B1's targets, judged by sign-off: power at the workload and setup slack
[[goal]]
figure = "power_mw"
max = 30.0

[[goal]]
figure = "setup_slack_ns"
min = 0.42

[frozen]
start = "build/eco_b/jambolan_vld_b.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "revision B1 is a metal-only stepping of revision B: B's cells in B's places, with only Metal1 to Metal5 and their vias changed to make revision A2's program-bank enable on B's spare cells. TopMetal1 and TopVia1 carry only the grid, and nothing is drawn on TopMetal2."
