# ============================================================================
# siskin_acq.shared.toml : modes, crossings and scan of both builds
# ============================================================================

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.write_gray_q"]
reason = "FIFO write pointer, Gray coded"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.read_gray_q"]
reason = "FIFO read pointer, Gray coded"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.arm_q"]
reason = "capture arm level, held until its acknowledgement returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.fe_ack_q"]
reason = "arm acknowledgement, the front end's synchronized arm level one edge later"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.fe_overflow_q"]
reason = "sample overflow level, held while capture is armed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_write_reset_sync.stage2_q"]
reason = "write side's FIFO reset, a level that holds the read side until the write pointer is clear"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.fifo_q"]
reason = "FIFO bytes, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fe_rst_n"]
modes  = ["func"]
reason = "raw resets into the reset synchronizers of both domains"

[[crossing]]
scheme = "other"
from   = ["rst_n", "fe_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets as data on the shift clocks"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and scan_en is low in function mode"
