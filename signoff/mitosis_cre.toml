include = "signoff/mitosis_cre.limits.toml"
design = "designs/mitosis_cre.json"

[files]
synth = "build/synth/mitosis_cre.v"
def = "build/final/mitosis_cre.def"
gds = "build/final/mitosis_cre.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mitosis_cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mitosis_cre_shift.sdc"]

# SRAM models that keep the kit's timing without printing every access
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the two flops of its domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses reset_sync in test, and the tester holds both resets high while it shifts"

# Ring to core
[[crossing]]
scheme = "qualified"
from = ["u_ring_node/request_write", "u_ring_node/request_addr", "u_ring_node/request_wdata"]
reason = "request fields are held while the request flag is up, and the core reads them only after u_reg_bridge/u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/burst_len", "u_ring_node/win_offset", "u_ring_node/ref_sel", "u_ring_node/corr_shift", "u_ring_node/avg_shift", "u_ring_node/aligned"]
reason = "configuration changes only while ENABLE is 0, and the core captures it only at a start, after u_reg_bridge/u_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/enable", "u_ring_node/clear_strobe", "u_ring_node/err_clear_strobe", "u_ring_node/request"]
reason = "ENABLE level, CLEAR and ERR_CLEAR commands and the request flag, each into its own sync_2ff"

# Core to ring
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge/ack_rdata_reg", "u_reg_bridge/ack_error_reg"]
reason = "the response is held while the acknowledge is up, and the ring reads it only after u_ring_node/u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge/ack_reg", "u_reg_bridge/idle_level", "u_reg_bridge/reset_level"]
reason = "acknowledge, IDLE and CORE_RESET levels, each into its own sync_2ff"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches eight chains, so the RTL leaves scan_in unread and scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch (dlxtn) sits where a scan chain passes from ring_clk flops to clk flops"
