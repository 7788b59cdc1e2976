# Gannet-SFB block sign-off
include = "signoff/gannet_sfb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/gannet_sfb/synth/gannet_sfb.v"
def = "build/gannet_sfb/final/gannet_sfb.def"
gds = "build/gannet_sfb/final/gannet_sfb.gds"

[[mode]]
name = "func"
sdc = ["constraints/gannet_sfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gannet_sfb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches nine chains after global placement"

# The functional SDC gives the scan ports a quarter of each clock's period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
