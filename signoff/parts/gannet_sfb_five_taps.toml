# Gannet-SFB release 4.0 sign-off, shared by its configuration and its power views
design = "derivative/five_taps/design.json"
patience = 3
# 4.0's own synthesis is the reference for the equivalence check
[files]
synth = "build/gannet_sfb_five_taps/synth/gannet_sfb.v"
def = "build/gannet_sfb_five_taps/final/gannet_sfb.def"
gds = "build/gannet_sfb_five_taps/final/gannet_sfb.gds"

# 3.0's ports on the same edges in the same order, in 4.0's own outline
[frozen]
start = "build/gannet_sfb_dwell32/final/gannet_sfb.def"
keep = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/gannet_sfb_func_156.sdc"]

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

# Crossings between the sample clock and the ring clock
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_toggle", "u_crossing.response_toggle"]
reason = "the handshake toggles, each taken by a two-flop sfb_sync in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sample.meta", "u_reset_sample.stable"]
reason = "the sample reset port, asserted at once and released through the sample domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.meta", "u_reset_ring.stable"]
reason = "the ring reset port, asserted at once and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_ring.stable", "u_reset_sample.stable"]
reason = "each domain's synchronized reset reaches the other half of the crossing only through a two-flop sfb_sync, so that the side leaving reset waits for the other"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_command", "u_crossing.held_address", "u_crossing.held_data"]
reason = "the held request bundle, written before its toggle changes and read only after the synchronized request toggle shows the change"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_refused", "u_registers.data"]
reason = "the held response, stable from the response toggle's change until the next request, and read by the ring only after the synchronized response toggle shows the change"

