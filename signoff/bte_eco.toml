include = ["signoff/bte_eco.limits.toml", "signoff/bte.limits.toml"]
design = "design.json"
patience = 4

# Each ECO round reads the parasitics of its input database with -D layout=NAME, and -D build=FOLDER moves the build
# folder.
[vars]
build = "build"
layout = "6_final"

# The base's final netlist is the reference of this revision, and its final database is the frozen start. Both are the
# copies that the revision's flow started from.
[files]
synth = "$build/bte_eco/6_0_base.v"
odb = "$build/bte_eco/$layout.odb"
gds = "$build/bte_eco/6_final.gds"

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
sdc = ["constraints/revision/bte_eco_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/revision/bte_eco_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revision/bte_eco_shift.sdc"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped and chains stitched in the base layout, whose netlist is the reference here, so equiv compares the chains too"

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

# The excepts name the 48 tap pins and the base's buffers along the tap outputs' old route to the south edge, which the
# base's finish stage names tap_wire_*, and no register, since the tap registers must keep their places. The six antenna
# diodes that the tap stage removes from that route are not counted as changes by the frozen check, and an except for
# them failed as matching nothing.
[frozen]
start = "$build/bte_eco/6_0_base.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tap_valid", "tap_last", "tap_term[*]", "tap_index[*]", "tap_data[*]", "tap_parity[*]", "tap_wire_*"]
reason = "the tap bus moves from the south edge to the north half of the east edge, in the order of doc/pins_eco.csv, and the buffers along its old route to the south pins are removed with it"

# The late change allows at most 4% of the standard cells to be added or moved. Resized cells are counted too, and the
# base's count is the revision's placed cells less those added plus those removed.
[[goal]]
figure = "eco_cell_share_pct"
value = "100 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4.0
