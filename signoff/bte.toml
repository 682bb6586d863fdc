include = "signoff/bte.limits.toml"
design = "design.json"
patience = 4

# the ECO stage reads the parasitics of the routed database with -D layout=6_2_route
[vars]
layout = "6_final"

[files]
synth = "build/bte/1_synth.v"
odb = "build/bte/$layout.odb"
gds = "build/bte/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bte_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bte_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bte_shift.sdc"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement"

# scan ports in func: OpenSTA still times the scan-data pins with scan_en at 0
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# byte address of a word-only bus
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are whole 32-bit words, so the two byte-address bits are not decoded"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["apb.request_sync.in", "apb.acknowledge_sync.in", "apb.core_reset_sync.in", "apb.apb_reset_sync.in"]
reason = "handshake toggles and each domain's running flag, each launched from a flop into a chain of its own"

[[crossing]]
scheme = "qualified"
from = ["apb.hold_write", "apb.hold_addr", "apb.hold_wdata", "apb.hold_strb"]
reason = "request words, held from the request toggle until the acknowledge returns and read on clk only after request_sync"

[[crossing]]
scheme = "qualified"
from = ["apb.response_rdata", "apb.response_err"]
reason = "response words, held until the next request and read on pclk only after acknowledge_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"
