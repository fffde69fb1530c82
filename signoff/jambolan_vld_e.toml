include = ["signoff/jambolan_vld_e.limits.toml", "signoff/power_sources_e.toml"]
name = "jambolan_vld-e"
design = "build/e/design.json"

[files]
synth = "build/e/synth/jambolan_vld.v"
def = "build/e/backend/eco/jambolan_vld.def"
gds = "build/e/backend/eco/gds/jambolan_vld.gds"

[[rebuilt]]
committed = "signoff/power_sources_e.toml"
built = "build/e/backend/eco/power_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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

# revision E's targets, judged by sign-off: power at the workload and setup slack
[[goal]]
figure = "power_mw"
max = 33.0

[[goal]]
figure = "setup_slack_ns"
min = 0.42
