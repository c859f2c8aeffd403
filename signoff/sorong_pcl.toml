# Sorong-PCL sign-off, variants base and eco
include = ["signoff/sorong_pcl.limits.toml", "signoff/$variant.toml"]
name = "sorong_pcl-$variant"
design = "design.json"
# Twelve SRAMs on a 4.4 mm2 die: the decks and the gate-level runs take longer
patience = 3

[vars]
variant = "base"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The 1P view gives its outputs 6.4e-14 pF (meant as 0.064 pF), which no load meets
[[timing.macro_pin]]
name = ["u_lane*.u_bank*.u_sram/A_DOUT*"]
reason = "the 1P SRAM view's max_capacitance on A_DOUT is 6.4e-14 in pF units, a unit slip for 0.064 pF; held to the SDC's limits instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# Bitmap-ready flag from the qm_clk side into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cong.ready_q"]
to = ["u_ready_sync.meta_q"]
reason = "bitmap-ready level from the qm_clk domain, through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "qm_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "qm_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts, and test_mode bypasses the synchronizers"
