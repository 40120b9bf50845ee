patience = 2                    # the whole run shares the machine with other runs

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txp_shift.sdc"]

# DECKS
# The block holds about 31,000 cells. Over 10,000 cells the command leaves
# the kit's extra rules out when told to, as a release leaves them out, and
# prints a note saying so on every run. Run whole on this die, the extra LU
# deck does not end within a session (R13). The own checks run the kit's
# LU.c and LU.c1 on windows of the same GDS (make own-checks, lu-windows);
# the other extra decks ran whole with no marker in R13.
[decks]
extra_rules = false

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from pix_clk to me_clk flops, added by the stitcher"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link.in_write_gray", "u_link.in_read_gray", "u_link.out_write_gray", "u_link.out_read_gray"]
reason = "FIFO pointers in Gray code, so one bit changes for each word"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.pix_closed", "u_link.me_closed"]
reason = "close flags of the link, held until the other side has seen them"

[[crossing]]
scheme = "qualified"
from = ["u_link.in_storage", "u_link.out_storage"]
reason = "FIFO words, read only behind a synchronized write pointer that covers them"

[[crossing]]
scheme = "synchroniser"
from = ["pix_rst_n", "me_rst_n"]
to = ["u_link.u_pix_close_sync.*", "u_link.u_me_close_sync.*"]
modes = ["func"]
reason = "both raw resets are sampled as levels for the close request of the link"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "me_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "me_rst_n"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizers and takes the resets from the pins"

[[crossing]]
scheme = "other"
from = ["u_me_pix_reset.stage_2"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan chain that holds the me_clk flops ends on this flop; scan_out carries data only in shift, where one tester clock drives both clock ports, and is cut from timing in func"
