include = "signoff/bte.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bte/1_synth.v"
odb = "build/bte/6_final.odb"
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
