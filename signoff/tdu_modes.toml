# modes, macros and test ports of the block, shared by the configuration of
# the block and those of its metal-only changes
[[mode]]
name = "func"
sdc = ["constraints/tdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through tdu_reset_sync"

# scan ports in the functional mode, where they are quiet; a quarter of the
# period is left to the SoC's test controller on each side
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.4]

# shift mode at 25 MHz: the test controller keeps a quarter of the period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# functional ports keep their functional budgets during a shift
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "tag_*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
