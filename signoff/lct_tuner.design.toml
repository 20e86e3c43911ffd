patience = 3

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# tester budget in shift, a quarter of the scan_clk period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan outputs
# This entry stands first, since a chain may end on a flop that a later entry names as the source of
# a crossing, and that entry would then take scan_out as its destination.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read only in shift mode, so in functional mode the end of a pclk chain reaching it carries no data"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts the three core domains at once and is released through one two-flop synchronizer in each"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn asserts the APB domain at once and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with scan_mode set the reset synchronizers pass both reset pins straight to every flop, so that the tester controls them"

# handshakes and cross-reset levels
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.command_req", "u_regs.u_apb.status_ack", "u_regs.u_apb.diag_req",
        "u_regs.u_core.command_ack_core", "u_regs.u_core.status_req_core", "u_regs.u_core.diag_ack_core"]
reason = "four-phase handshake levels between pclk and clk_core, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_sync_core.release_n", "u_resets.u_sync_apb.release_n"]
reason = "each side sees the other side's reset as a level through a two-flop synchronizer"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.tx_period", "u_regs.u_apb.dither", "u_regs.u_apb.slew", "u_regs.u_apb.settle",
        "u_regs.u_apb.lambda_init", "u_regs.u_apb.lambda_min", "u_regs.u_apb.lambda_max",
        "u_regs.u_apb.retry_limit", "u_regs.u_apb.iteration_limit", "u_regs.u_apb.mask_threshold",
        "u_regs.u_apb.atten_init", "u_regs.u_apb.tap_init",
        "u_regs.u_apb.command_code", "u_regs.u_apb.command_load_taps"]
reason = "configuration and command words stay steady while the core sees the command request, through presetn too, which clears them only on its third or fourth pclk edge, and are copied into the clk_core shadows only after the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.status_data"]
reason = "the status snapshot is held from the status request until its acknowledge, and the APB side loads its hold registers only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.diag_memory", "u_regs.u_apb.diag_addr", "u_regs.u_apb.diag_slice", "u_regs.u_core.diag_data_core"]
reason = "the diagnostic address is held with its request and the read word with its acknowledge, and each side loads them only on the synchronized level"

# scan goes in after the floorplan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# outline frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 2517.11
max = 2517.13

[[goal]]
figure = "die_height_um"
min = 1806.83
max = 1806.85

# feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
[[rebuilt]]
committed = "signoff/lct_tuner.sources.toml"
built = "build/lct_tuner/power_sources.toml"

