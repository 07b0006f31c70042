include = "signoff/cooktown_frac_dual.limits.toml"
name = "cooktown_frac_dual-$variant"
design = "design_dual.json"

[vars]
variant = "recovered"
flow = "build/cooktown_frac_dual"

[files]
synth = "$flow/synth/cooktown_frac_dual.v"
def = "$flow/10_recover.def"
gds = "$flow/cooktown_frac_dual.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_core flops to the clk_ring flops"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin enters only the two flops of its own cf_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request", "u_ring.capture_request", "u_ring.update_ack", "u_ring.capture_ack", "u_ring.status_held"]
reason = "the four-phase update and capture handshakes pass each request and acknowledge, and the flag that marks the holding register as written, through a cf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.chain"]
to = ["u_ring.settle_table", "u_ring.exposure_table", "u_ring.main_table", "u_ring.limit_w", "u_ring.limit_h", "u_ring.limit_clamped", "u_ring.double_bands"]
reason = "the chain cannot shift while an update is pending, and the core loads its tables, limits and band height only on the synchronized update request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold", "u_ring.status_clamped"]
to = ["u_ring.chain"]
reason = "the holding register stays still while the capture acknowledge is high, and the chain loads it only on the synchronized acknowledge"

[[rebuilt]]
committed = "views/cooktown_frac_dual.lef"
built = "$flow/views/cooktown_frac_dual.lef"

[[rebuilt]]
committed = "views/cooktown_frac_dual_ss.lib"
built = "$flow/views/cooktown_frac_dual_ss.lib"

[[rebuilt]]
committed = "views/cooktown_frac_dual_tt.lib"
built = "$flow/views/cooktown_frac_dual_tt.lib"

[[rebuilt]]
committed = "views/cooktown_frac_dual_ff.lib"
built = "$flow/views/cooktown_frac_dual_ff.lib"
