# Modes, ports, crossings and settings of the compact part with memory BIST:
# the 114.29 MHz grade's, with the SRAM's simulation shell

# The shell wraps the kit's core model, checks a memory test's accesses and
# takes the faults that the bench's fault runs name.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/models/sram_march_shell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The SDC picks its clocks, case analysis and budgets from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/naivasha_ici_114.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naivasha_ici_114.sdc"]

# Clock, reset and scan control inputs come from cells like the streams'.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]
driver = "sg13g2_buf_2"

# In shift the functional ports keep their functional budgets, so the
# streams and the AHB slave stay constrained in every mode.
[[timing.port]]
name = ["si_*", "so_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 10.4]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Scan inputs reach the scan flops' data pins in every mode, and the held
# scan_en only deselects them, so they keep their shift budget in func.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, and no register has a field in write-data bits 15:12 or 31:28"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge_level", "u_ahb_bridge.refuse_level"]
reason = "four-phase request and its acknowledge and refusal, each through a two-flop ici_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hold_word", "u_ahb_bridge.hold_write", "u_ahb_bridge.hold_wdata"]
reason = "address and write data held stable while the request is high; the compute side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.read_data"]
reason = "read data held stable from the acknowledge until the next read; the fabric side drives it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync_clk.stages"]
reason = "compute reset, asserted asynchronously and released through ici_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_reset_sync_hclk.stages"]
reason = "fabric reset, asserted asynchronously and released through ici_reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "in test mode the reset synchronizers pass the reset pins straight through, which the tester holds inactive while it shifts"

[[coverage.exclude]]
module = "ici_ahb_bridge"
text = ["default: begin"]
reason = "the fabric state holds only its six coded values 0 to 5 after hrst_n, so no input reaches codes 6 and 7"
