include = ["signoff/damson_eq.limits.toml", "signoff/damson_eq.$variant.toml"]
name = "damson_eq-$variant"
design = "$design"
patience = 4

[vars]
variant = "base"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# drive and load of every port, and the budgets that the specification
# leaves to the block: scan ports in both modes, and the functional
# interfaces in shift mode with their functional values
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are word aligned, and the interface ignores address bits 1 and 0"

# crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fe_n", "rst_apb_n"]
reason = "test mode bypasses the reset synchronizers, so each reset port reaches its registers directly; shift holds the resets inactive"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fe_n", "rst_apb_n"]
reason = "each reset port asserts at once and is released through a two-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb0.wr_gray", "u_eb1.wr_gray", "u_eb0.rd_gray", "u_eb1.rd_gray", "u_seq.core_ready", "u_regs.config_req", "u_regs.config_ack", "u_regs.access_req", "u_regs.access_ack", "u_regs.status_req", "u_regs.status_ack", "u_regs.clear_req", "u_regs.clear_done"]
reason = "Gray pointers of the elastic buffers, the core-ready level and the toggles of the four handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold", "u_regs.access_kind", "u_regs.win_addr_reg", "u_regs.win_wdata_i_reg", "u_regs.win_wdata_q_reg", "u_regs.response_i", "u_regs.response_q", "u_regs.status_hold", "u_regs.clear_hold"]
reason = "words held by the sending side until its request or acknowledge toggle has passed the receiving side's synchronizer, whose output enables their capture"
