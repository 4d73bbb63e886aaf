include = ["signoff/damson_eq.limits.toml", "signoff/damson_eq.$variant.toml"]
name = "damson_eq-$variant"
design = "$design"
patience = 4

[vars]
variant = "base"
design = "design.json"
# the sources' folder: an ECO revision's patched copy brings its own constraints
sources = "."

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
sdc = ["$sources/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sources/constraints/shift.sdc"]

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
reason = "each reset port asserts at once in its own domain and at the first edge of each other domain's clock, and is released through a two-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb0.wr_gray", "u_eb1.wr_gray", "u_eb0.rd_gray", "u_eb1.rd_gray", "u_seq.core_ready", "u_regs.config_req", "u_regs.config_ack", "u_regs.access_req", "u_regs.access_ack", "u_regs.status_req", "u_regs.status_ack", "u_regs.clear_req", "u_regs.clear_done"]
reason = "Gray pointers of the elastic buffers, the core-ready level and the toggles of the four handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold", "u_regs.request_kind", "u_regs.request_channel", "u_regs.request_target", "u_regs.request_slot", "u_regs.request_wdata_i", "u_regs.request_wdata_q", "u_regs.response_i", "u_regs.response_q", "u_regs.status_hold", "u_regs.clear_hold"]
reason = "words held by the sending side until its request or acknowledge toggle has passed the receiving side's synchronizer, whose output enables their capture. The sending side's own reset does not clear them, so a capture never meets a clear"

# feed points where the chip's TopMetal2 straps cross the TopMetal1 pins
# (integration notes, Power grid): VDD straps at y = 100 + 200 k um and VSS
# straps at y = 200 + 200 k um, one line a strap
[power]
sources.VDD = [
  ["TopMetal1", 314.4, 100.0], ["TopMetal1", 390.0, 100.0], ["TopMetal1", 465.6, 100.0], ["TopMetal1", 541.2, 100.0], ["TopMetal1", 616.8, 100.0], ["TopMetal1", 692.4, 100.0], ["TopMetal1", 768.0, 100.0], ["TopMetal1", 843.6, 100.0], ["TopMetal1", 919.2, 100.0], ["TopMetal1", 994.8, 100.0], ["TopMetal1", 1070.4, 100.0], ["TopMetal1", 1146.0, 100.0], ["TopMetal1", 1221.6, 100.0], ["TopMetal1", 1297.2, 100.0], ["TopMetal1", 1372.8, 100.0], ["TopMetal1", 1448.4, 100.0], ["TopMetal1", 1524.0, 100.0], ["TopMetal1", 1599.6, 100.0], ["TopMetal1", 1675.2, 100.0], ["TopMetal1", 1750.8, 100.0], ["TopMetal1", 1826.4, 100.0], ["TopMetal1", 1902.0, 100.0],
  ["TopMetal1", 314.4, 300.0], ["TopMetal1", 390.0, 300.0], ["TopMetal1", 465.6, 300.0], ["TopMetal1", 541.2, 300.0], ["TopMetal1", 616.8, 300.0], ["TopMetal1", 692.4, 300.0], ["TopMetal1", 768.0, 300.0], ["TopMetal1", 843.6, 300.0], ["TopMetal1", 919.2, 300.0], ["TopMetal1", 994.8, 300.0], ["TopMetal1", 1070.4, 300.0], ["TopMetal1", 1146.0, 300.0], ["TopMetal1", 1221.6, 300.0], ["TopMetal1", 1297.2, 300.0], ["TopMetal1", 1372.8, 300.0], ["TopMetal1", 1448.4, 300.0], ["TopMetal1", 1524.0, 300.0], ["TopMetal1", 1599.6, 300.0], ["TopMetal1", 1675.2, 300.0], ["TopMetal1", 1750.8, 300.0], ["TopMetal1", 1826.4, 300.0], ["TopMetal1", 1902.0, 300.0],
  ["TopMetal1", 87.6, 500.0], ["TopMetal1", 163.2, 500.0], ["TopMetal1", 238.8, 500.0], ["TopMetal1", 314.4, 500.0], ["TopMetal1", 390.0, 500.0], ["TopMetal1", 465.6, 500.0], ["TopMetal1", 541.2, 500.0], ["TopMetal1", 616.8, 500.0], ["TopMetal1", 692.4, 500.0], ["TopMetal1", 768.0, 500.0], ["TopMetal1", 843.6, 500.0], ["TopMetal1", 919.2, 500.0], ["TopMetal1", 994.8, 500.0], ["TopMetal1", 1070.4, 500.0], ["TopMetal1", 1146.0, 500.0], ["TopMetal1", 1221.6, 500.0], ["TopMetal1", 1297.2, 500.0], ["TopMetal1", 1372.8, 500.0], ["TopMetal1", 1448.4, 500.0], ["TopMetal1", 1524.0, 500.0], ["TopMetal1", 1599.6, 500.0], ["TopMetal1", 1675.2, 500.0], ["TopMetal1", 1750.8, 500.0], ["TopMetal1", 1826.4, 500.0], ["TopMetal1", 1902.0, 500.0],
  ["TopMetal1", 87.6, 700.0], ["TopMetal1", 163.2, 700.0], ["TopMetal1", 238.8, 700.0], ["TopMetal1", 314.4, 700.0], ["TopMetal1", 390.0, 700.0], ["TopMetal1", 465.6, 700.0], ["TopMetal1", 541.2, 700.0], ["TopMetal1", 616.8, 700.0], ["TopMetal1", 692.4, 700.0], ["TopMetal1", 768.0, 700.0], ["TopMetal1", 843.6, 700.0], ["TopMetal1", 919.2, 700.0], ["TopMetal1", 994.8, 700.0], ["TopMetal1", 1070.4, 700.0], ["TopMetal1", 1146.0, 700.0], ["TopMetal1", 1221.6, 700.0], ["TopMetal1", 1297.2, 700.0], ["TopMetal1", 1372.8, 700.0], ["TopMetal1", 1448.4, 700.0], ["TopMetal1", 1524.0, 700.0], ["TopMetal1", 1599.6, 700.0], ["TopMetal1", 1675.2, 700.0], ["TopMetal1", 1750.8, 700.0], ["TopMetal1", 1826.4, 700.0], ["TopMetal1", 1902.0, 700.0],
  ["TopMetal1", 87.6, 900.0], ["TopMetal1", 163.2, 900.0], ["TopMetal1", 238.8, 900.0], ["TopMetal1", 314.4, 900.0], ["TopMetal1", 390.0, 900.0], ["TopMetal1", 465.6, 900.0], ["TopMetal1", 541.2, 900.0], ["TopMetal1", 616.8, 900.0], ["TopMetal1", 692.4, 900.0], ["TopMetal1", 768.0, 900.0], ["TopMetal1", 843.6, 900.0], ["TopMetal1", 919.2, 900.0], ["TopMetal1", 994.8, 900.0], ["TopMetal1", 1070.4, 900.0], ["TopMetal1", 1146.0, 900.0], ["TopMetal1", 1221.6, 900.0], ["TopMetal1", 1297.2, 900.0], ["TopMetal1", 1372.8, 900.0], ["TopMetal1", 1448.4, 900.0], ["TopMetal1", 1524.0, 900.0], ["TopMetal1", 1599.6, 900.0], ["TopMetal1", 1675.2, 900.0], ["TopMetal1", 1750.8, 900.0], ["TopMetal1", 1826.4, 900.0], ["TopMetal1", 1902.0, 900.0],
  ["TopMetal1", 87.6, 1100.0], ["TopMetal1", 163.2, 1100.0], ["TopMetal1", 238.8, 1100.0], ["TopMetal1", 314.4, 1100.0], ["TopMetal1", 390.0, 1100.0], ["TopMetal1", 465.6, 1100.0], ["TopMetal1", 541.2, 1100.0], ["TopMetal1", 616.8, 1100.0], ["TopMetal1", 692.4, 1100.0], ["TopMetal1", 768.0, 1100.0], ["TopMetal1", 843.6, 1100.0], ["TopMetal1", 919.2, 1100.0], ["TopMetal1", 994.8, 1100.0], ["TopMetal1", 1070.4, 1100.0], ["TopMetal1", 1146.0, 1100.0], ["TopMetal1", 1221.6, 1100.0], ["TopMetal1", 1297.2, 1100.0], ["TopMetal1", 1372.8, 1100.0], ["TopMetal1", 1448.4, 1100.0], ["TopMetal1", 1524.0, 1100.0], ["TopMetal1", 1599.6, 1100.0], ["TopMetal1", 1675.2, 1100.0], ["TopMetal1", 1750.8, 1100.0], ["TopMetal1", 1826.4, 1100.0], ["TopMetal1", 1902.0, 1100.0],
  ["TopMetal1", 87.6, 1300.0], ["TopMetal1", 163.2, 1300.0], ["TopMetal1", 238.8, 1300.0], ["TopMetal1", 314.4, 1300.0], ["TopMetal1", 390.0, 1300.0], ["TopMetal1", 465.6, 1300.0], ["TopMetal1", 541.2, 1300.0], ["TopMetal1", 616.8, 1300.0], ["TopMetal1", 692.4, 1300.0], ["TopMetal1", 768.0, 1300.0], ["TopMetal1", 843.6, 1300.0], ["TopMetal1", 919.2, 1300.0], ["TopMetal1", 994.8, 1300.0], ["TopMetal1", 1070.4, 1300.0], ["TopMetal1", 1146.0, 1300.0], ["TopMetal1", 1221.6, 1300.0], ["TopMetal1", 1297.2, 1300.0], ["TopMetal1", 1372.8, 1300.0], ["TopMetal1", 1448.4, 1300.0], ["TopMetal1", 1524.0, 1300.0], ["TopMetal1", 1599.6, 1300.0], ["TopMetal1", 1675.2, 1300.0], ["TopMetal1", 1750.8, 1300.0], ["TopMetal1", 1826.4, 1300.0], ["TopMetal1", 1902.0, 1300.0],
  ["TopMetal1", 87.6, 1500.0], ["TopMetal1", 163.2, 1500.0], ["TopMetal1", 238.8, 1500.0], ["TopMetal1", 314.4, 1500.0], ["TopMetal1", 390.0, 1500.0], ["TopMetal1", 465.6, 1500.0], ["TopMetal1", 541.2, 1500.0], ["TopMetal1", 616.8, 1500.0], ["TopMetal1", 692.4, 1500.0], ["TopMetal1", 768.0, 1500.0], ["TopMetal1", 843.6, 1500.0], ["TopMetal1", 919.2, 1500.0], ["TopMetal1", 994.8, 1500.0], ["TopMetal1", 1070.4, 1500.0], ["TopMetal1", 1146.0, 1500.0], ["TopMetal1", 1221.6, 1500.0], ["TopMetal1", 1297.2, 1500.0], ["TopMetal1", 1372.8, 1500.0], ["TopMetal1", 1448.4, 1500.0], ["TopMetal1", 1524.0, 1500.0], ["TopMetal1", 1599.6, 1500.0], ["TopMetal1", 1675.2, 1500.0], ["TopMetal1", 1750.8, 1500.0], ["TopMetal1", 1826.4, 1500.0], ["TopMetal1", 1902.0, 1500.0],
  ["TopMetal1", 87.6, 1700.0], ["TopMetal1", 163.2, 1700.0], ["TopMetal1", 238.8, 1700.0], ["TopMetal1", 314.4, 1700.0], ["TopMetal1", 390.0, 1700.0], ["TopMetal1", 465.6, 1700.0], ["TopMetal1", 541.2, 1700.0], ["TopMetal1", 616.8, 1700.0], ["TopMetal1", 692.4, 1700.0], ["TopMetal1", 768.0, 1700.0], ["TopMetal1", 843.6, 1700.0], ["TopMetal1", 919.2, 1700.0], ["TopMetal1", 994.8, 1700.0], ["TopMetal1", 1070.4, 1700.0], ["TopMetal1", 1146.0, 1700.0], ["TopMetal1", 1221.6, 1700.0], ["TopMetal1", 1297.2, 1700.0], ["TopMetal1", 1372.8, 1700.0], ["TopMetal1", 1448.4, 1700.0], ["TopMetal1", 1524.0, 1700.0], ["TopMetal1", 1599.6, 1700.0], ["TopMetal1", 1675.2, 1700.0], ["TopMetal1", 1750.8, 1700.0], ["TopMetal1", 1826.4, 1700.0], ["TopMetal1", 1902.0, 1700.0],
  ["TopMetal1", 87.6, 1900.0], ["TopMetal1", 163.2, 1900.0], ["TopMetal1", 238.8, 1900.0], ["TopMetal1", 314.4, 1900.0], ["TopMetal1", 390.0, 1900.0], ["TopMetal1", 465.6, 1900.0], ["TopMetal1", 541.2, 1900.0], ["TopMetal1", 616.8, 1900.0], ["TopMetal1", 692.4, 1900.0], ["TopMetal1", 768.0, 1900.0], ["TopMetal1", 843.6, 1900.0], ["TopMetal1", 919.2, 1900.0], ["TopMetal1", 994.8, 1900.0], ["TopMetal1", 1070.4, 1900.0], ["TopMetal1", 1146.0, 1900.0], ["TopMetal1", 1221.6, 1900.0], ["TopMetal1", 1297.2, 1900.0], ["TopMetal1", 1372.8, 1900.0], ["TopMetal1", 1448.4, 1900.0], ["TopMetal1", 1524.0, 1900.0], ["TopMetal1", 1599.6, 1900.0], ["TopMetal1", 1675.2, 1900.0], ["TopMetal1", 1750.8, 1900.0], ["TopMetal1", 1826.4, 1900.0], ["TopMetal1", 1902.0, 1900.0],
  ["TopMetal1", 87.6, 2100.0], ["TopMetal1", 163.2, 2100.0], ["TopMetal1", 238.8, 2100.0], ["TopMetal1", 314.4, 2100.0], ["TopMetal1", 390.0, 2100.0], ["TopMetal1", 465.6, 2100.0], ["TopMetal1", 541.2, 2100.0], ["TopMetal1", 616.8, 2100.0], ["TopMetal1", 692.4, 2100.0], ["TopMetal1", 768.0, 2100.0], ["TopMetal1", 843.6, 2100.0], ["TopMetal1", 919.2, 2100.0], ["TopMetal1", 994.8, 2100.0], ["TopMetal1", 1070.4, 2100.0], ["TopMetal1", 1146.0, 2100.0], ["TopMetal1", 1221.6, 2100.0], ["TopMetal1", 1297.2, 2100.0], ["TopMetal1", 1372.8, 2100.0], ["TopMetal1", 1448.4, 2100.0], ["TopMetal1", 1524.0, 2100.0], ["TopMetal1", 1599.6, 2100.0], ["TopMetal1", 1675.2, 2100.0], ["TopMetal1", 1750.8, 2100.0], ["TopMetal1", 1826.4, 2100.0], ["TopMetal1", 1902.0, 2100.0],
  ["TopMetal1", 87.6, 2300.0], ["TopMetal1", 163.2, 2300.0], ["TopMetal1", 238.8, 2300.0], ["TopMetal1", 314.4, 2300.0], ["TopMetal1", 390.0, 2300.0], ["TopMetal1", 465.6, 2300.0], ["TopMetal1", 541.2, 2300.0], ["TopMetal1", 616.8, 2300.0], ["TopMetal1", 692.4, 2300.0], ["TopMetal1", 768.0, 2300.0], ["TopMetal1", 843.6, 2300.0], ["TopMetal1", 919.2, 2300.0], ["TopMetal1", 994.8, 2300.0], ["TopMetal1", 1070.4, 2300.0], ["TopMetal1", 1146.0, 2300.0], ["TopMetal1", 1221.6, 2300.0], ["TopMetal1", 1297.2, 2300.0], ["TopMetal1", 1372.8, 2300.0], ["TopMetal1", 1448.4, 2300.0], ["TopMetal1", 1524.0, 2300.0], ["TopMetal1", 1599.6, 2300.0], ["TopMetal1", 1675.2, 2300.0], ["TopMetal1", 1750.8, 2300.0], ["TopMetal1", 1826.4, 2300.0], ["TopMetal1", 1902.0, 2300.0],
]
sources.VSS = [
  ["TopMetal1", 352.2, 200.0], ["TopMetal1", 427.8, 200.0], ["TopMetal1", 503.4, 200.0], ["TopMetal1", 579.0, 200.0], ["TopMetal1", 654.6, 200.0], ["TopMetal1", 730.2, 200.0], ["TopMetal1", 805.8, 200.0], ["TopMetal1", 881.4, 200.0], ["TopMetal1", 957.0, 200.0], ["TopMetal1", 1032.6, 200.0], ["TopMetal1", 1108.2, 200.0], ["TopMetal1", 1183.8, 200.0], ["TopMetal1", 1259.4, 200.0], ["TopMetal1", 1335.0, 200.0], ["TopMetal1", 1410.6, 200.0], ["TopMetal1", 1486.2, 200.0], ["TopMetal1", 1561.8, 200.0], ["TopMetal1", 1637.4, 200.0], ["TopMetal1", 1713.0, 200.0], ["TopMetal1", 1788.6, 200.0], ["TopMetal1", 1864.2, 200.0],
  ["TopMetal1", 49.8, 400.0], ["TopMetal1", 125.4, 400.0], ["TopMetal1", 201.0, 400.0], ["TopMetal1", 276.6, 400.0], ["TopMetal1", 352.2, 400.0], ["TopMetal1", 427.8, 400.0], ["TopMetal1", 503.4, 400.0], ["TopMetal1", 579.0, 400.0], ["TopMetal1", 654.6, 400.0], ["TopMetal1", 730.2, 400.0], ["TopMetal1", 805.8, 400.0], ["TopMetal1", 881.4, 400.0], ["TopMetal1", 957.0, 400.0], ["TopMetal1", 1032.6, 400.0], ["TopMetal1", 1108.2, 400.0], ["TopMetal1", 1183.8, 400.0], ["TopMetal1", 1259.4, 400.0], ["TopMetal1", 1335.0, 400.0], ["TopMetal1", 1410.6, 400.0], ["TopMetal1", 1486.2, 400.0], ["TopMetal1", 1561.8, 400.0], ["TopMetal1", 1637.4, 400.0], ["TopMetal1", 1713.0, 400.0], ["TopMetal1", 1788.6, 400.0], ["TopMetal1", 1864.2, 400.0],
  ["TopMetal1", 49.8, 600.0], ["TopMetal1", 125.4, 600.0], ["TopMetal1", 201.0, 600.0], ["TopMetal1", 276.6, 600.0], ["TopMetal1", 352.2, 600.0], ["TopMetal1", 427.8, 600.0], ["TopMetal1", 503.4, 600.0], ["TopMetal1", 579.0, 600.0], ["TopMetal1", 654.6, 600.0], ["TopMetal1", 730.2, 600.0], ["TopMetal1", 805.8, 600.0], ["TopMetal1", 881.4, 600.0], ["TopMetal1", 957.0, 600.0], ["TopMetal1", 1032.6, 600.0], ["TopMetal1", 1108.2, 600.0], ["TopMetal1", 1183.8, 600.0], ["TopMetal1", 1259.4, 600.0], ["TopMetal1", 1335.0, 600.0], ["TopMetal1", 1410.6, 600.0], ["TopMetal1", 1486.2, 600.0], ["TopMetal1", 1561.8, 600.0], ["TopMetal1", 1637.4, 600.0], ["TopMetal1", 1713.0, 600.0], ["TopMetal1", 1788.6, 600.0], ["TopMetal1", 1864.2, 600.0],
  ["TopMetal1", 49.8, 800.0], ["TopMetal1", 125.4, 800.0], ["TopMetal1", 201.0, 800.0], ["TopMetal1", 276.6, 800.0], ["TopMetal1", 352.2, 800.0], ["TopMetal1", 427.8, 800.0], ["TopMetal1", 503.4, 800.0], ["TopMetal1", 579.0, 800.0], ["TopMetal1", 654.6, 800.0], ["TopMetal1", 730.2, 800.0], ["TopMetal1", 805.8, 800.0], ["TopMetal1", 881.4, 800.0], ["TopMetal1", 957.0, 800.0], ["TopMetal1", 1032.6, 800.0], ["TopMetal1", 1108.2, 800.0], ["TopMetal1", 1183.8, 800.0], ["TopMetal1", 1259.4, 800.0], ["TopMetal1", 1335.0, 800.0], ["TopMetal1", 1410.6, 800.0], ["TopMetal1", 1486.2, 800.0], ["TopMetal1", 1561.8, 800.0], ["TopMetal1", 1637.4, 800.0], ["TopMetal1", 1713.0, 800.0], ["TopMetal1", 1788.6, 800.0], ["TopMetal1", 1864.2, 800.0],
  ["TopMetal1", 49.8, 1000.0], ["TopMetal1", 125.4, 1000.0], ["TopMetal1", 201.0, 1000.0], ["TopMetal1", 276.6, 1000.0], ["TopMetal1", 352.2, 1000.0], ["TopMetal1", 427.8, 1000.0], ["TopMetal1", 503.4, 1000.0], ["TopMetal1", 579.0, 1000.0], ["TopMetal1", 654.6, 1000.0], ["TopMetal1", 730.2, 1000.0], ["TopMetal1", 805.8, 1000.0], ["TopMetal1", 881.4, 1000.0], ["TopMetal1", 957.0, 1000.0], ["TopMetal1", 1032.6, 1000.0], ["TopMetal1", 1108.2, 1000.0], ["TopMetal1", 1183.8, 1000.0], ["TopMetal1", 1259.4, 1000.0], ["TopMetal1", 1335.0, 1000.0], ["TopMetal1", 1410.6, 1000.0], ["TopMetal1", 1486.2, 1000.0], ["TopMetal1", 1561.8, 1000.0], ["TopMetal1", 1637.4, 1000.0], ["TopMetal1", 1713.0, 1000.0], ["TopMetal1", 1788.6, 1000.0], ["TopMetal1", 1864.2, 1000.0],
  ["TopMetal1", 49.8, 1200.0], ["TopMetal1", 125.4, 1200.0], ["TopMetal1", 201.0, 1200.0], ["TopMetal1", 276.6, 1200.0], ["TopMetal1", 352.2, 1200.0], ["TopMetal1", 427.8, 1200.0], ["TopMetal1", 503.4, 1200.0], ["TopMetal1", 579.0, 1200.0], ["TopMetal1", 654.6, 1200.0], ["TopMetal1", 730.2, 1200.0], ["TopMetal1", 805.8, 1200.0], ["TopMetal1", 881.4, 1200.0], ["TopMetal1", 957.0, 1200.0], ["TopMetal1", 1032.6, 1200.0], ["TopMetal1", 1108.2, 1200.0], ["TopMetal1", 1183.8, 1200.0], ["TopMetal1", 1259.4, 1200.0], ["TopMetal1", 1335.0, 1200.0], ["TopMetal1", 1410.6, 1200.0], ["TopMetal1", 1486.2, 1200.0], ["TopMetal1", 1561.8, 1200.0], ["TopMetal1", 1637.4, 1200.0], ["TopMetal1", 1713.0, 1200.0], ["TopMetal1", 1788.6, 1200.0], ["TopMetal1", 1864.2, 1200.0],
  ["TopMetal1", 49.8, 1400.0], ["TopMetal1", 125.4, 1400.0], ["TopMetal1", 201.0, 1400.0], ["TopMetal1", 276.6, 1400.0], ["TopMetal1", 352.2, 1400.0], ["TopMetal1", 427.8, 1400.0], ["TopMetal1", 503.4, 1400.0], ["TopMetal1", 579.0, 1400.0], ["TopMetal1", 654.6, 1400.0], ["TopMetal1", 730.2, 1400.0], ["TopMetal1", 805.8, 1400.0], ["TopMetal1", 881.4, 1400.0], ["TopMetal1", 957.0, 1400.0], ["TopMetal1", 1032.6, 1400.0], ["TopMetal1", 1108.2, 1400.0], ["TopMetal1", 1183.8, 1400.0], ["TopMetal1", 1259.4, 1400.0], ["TopMetal1", 1335.0, 1400.0], ["TopMetal1", 1410.6, 1400.0], ["TopMetal1", 1486.2, 1400.0], ["TopMetal1", 1561.8, 1400.0], ["TopMetal1", 1637.4, 1400.0], ["TopMetal1", 1713.0, 1400.0], ["TopMetal1", 1788.6, 1400.0], ["TopMetal1", 1864.2, 1400.0],
  ["TopMetal1", 49.8, 1600.0], ["TopMetal1", 125.4, 1600.0], ["TopMetal1", 201.0, 1600.0], ["TopMetal1", 276.6, 1600.0], ["TopMetal1", 352.2, 1600.0], ["TopMetal1", 427.8, 1600.0], ["TopMetal1", 503.4, 1600.0], ["TopMetal1", 579.0, 1600.0], ["TopMetal1", 654.6, 1600.0], ["TopMetal1", 730.2, 1600.0], ["TopMetal1", 805.8, 1600.0], ["TopMetal1", 881.4, 1600.0], ["TopMetal1", 957.0, 1600.0], ["TopMetal1", 1032.6, 1600.0], ["TopMetal1", 1108.2, 1600.0], ["TopMetal1", 1183.8, 1600.0], ["TopMetal1", 1259.4, 1600.0], ["TopMetal1", 1335.0, 1600.0], ["TopMetal1", 1410.6, 1600.0], ["TopMetal1", 1486.2, 1600.0], ["TopMetal1", 1561.8, 1600.0], ["TopMetal1", 1637.4, 1600.0], ["TopMetal1", 1713.0, 1600.0], ["TopMetal1", 1788.6, 1600.0], ["TopMetal1", 1864.2, 1600.0],
  ["TopMetal1", 49.8, 1800.0], ["TopMetal1", 125.4, 1800.0], ["TopMetal1", 201.0, 1800.0], ["TopMetal1", 276.6, 1800.0], ["TopMetal1", 352.2, 1800.0], ["TopMetal1", 427.8, 1800.0], ["TopMetal1", 503.4, 1800.0], ["TopMetal1", 579.0, 1800.0], ["TopMetal1", 654.6, 1800.0], ["TopMetal1", 730.2, 1800.0], ["TopMetal1", 805.8, 1800.0], ["TopMetal1", 881.4, 1800.0], ["TopMetal1", 957.0, 1800.0], ["TopMetal1", 1032.6, 1800.0], ["TopMetal1", 1108.2, 1800.0], ["TopMetal1", 1183.8, 1800.0], ["TopMetal1", 1259.4, 1800.0], ["TopMetal1", 1335.0, 1800.0], ["TopMetal1", 1410.6, 1800.0], ["TopMetal1", 1486.2, 1800.0], ["TopMetal1", 1561.8, 1800.0], ["TopMetal1", 1637.4, 1800.0], ["TopMetal1", 1713.0, 1800.0], ["TopMetal1", 1788.6, 1800.0], ["TopMetal1", 1864.2, 1800.0],
  ["TopMetal1", 49.8, 2000.0], ["TopMetal1", 125.4, 2000.0], ["TopMetal1", 201.0, 2000.0], ["TopMetal1", 276.6, 2000.0], ["TopMetal1", 352.2, 2000.0], ["TopMetal1", 427.8, 2000.0], ["TopMetal1", 503.4, 2000.0], ["TopMetal1", 579.0, 2000.0], ["TopMetal1", 654.6, 2000.0], ["TopMetal1", 730.2, 2000.0], ["TopMetal1", 805.8, 2000.0], ["TopMetal1", 881.4, 2000.0], ["TopMetal1", 957.0, 2000.0], ["TopMetal1", 1032.6, 2000.0], ["TopMetal1", 1108.2, 2000.0], ["TopMetal1", 1183.8, 2000.0], ["TopMetal1", 1259.4, 2000.0], ["TopMetal1", 1335.0, 2000.0], ["TopMetal1", 1410.6, 2000.0], ["TopMetal1", 1486.2, 2000.0], ["TopMetal1", 1561.8, 2000.0], ["TopMetal1", 1637.4, 2000.0], ["TopMetal1", 1713.0, 2000.0], ["TopMetal1", 1788.6, 2000.0], ["TopMetal1", 1864.2, 2000.0],
  ["TopMetal1", 49.8, 2200.0], ["TopMetal1", 125.4, 2200.0], ["TopMetal1", 201.0, 2200.0], ["TopMetal1", 276.6, 2200.0], ["TopMetal1", 352.2, 2200.0], ["TopMetal1", 427.8, 2200.0], ["TopMetal1", 503.4, 2200.0], ["TopMetal1", 579.0, 2200.0], ["TopMetal1", 654.6, 2200.0], ["TopMetal1", 730.2, 2200.0], ["TopMetal1", 805.8, 2200.0], ["TopMetal1", 881.4, 2200.0], ["TopMetal1", 957.0, 2200.0], ["TopMetal1", 1032.6, 2200.0], ["TopMetal1", 1108.2, 2200.0], ["TopMetal1", 1183.8, 2200.0], ["TopMetal1", 1259.4, 2200.0], ["TopMetal1", 1335.0, 2200.0], ["TopMetal1", 1410.6, 2200.0], ["TopMetal1", 1486.2, 2200.0], ["TopMetal1", 1561.8, 2200.0], ["TopMetal1", 1637.4, 2200.0], ["TopMetal1", 1713.0, 2200.0], ["TopMetal1", 1788.6, 2200.0], ["TopMetal1", 1864.2, 2200.0],
  ["TopMetal1", 49.8, 2400.0], ["TopMetal1", 125.4, 2400.0], ["TopMetal1", 201.0, 2400.0], ["TopMetal1", 276.6, 2400.0], ["TopMetal1", 352.2, 2400.0], ["TopMetal1", 427.8, 2400.0], ["TopMetal1", 503.4, 2400.0], ["TopMetal1", 579.0, 2400.0], ["TopMetal1", 654.6, 2400.0], ["TopMetal1", 730.2, 2400.0], ["TopMetal1", 805.8, 2400.0], ["TopMetal1", 881.4, 2400.0], ["TopMetal1", 957.0, 2400.0], ["TopMetal1", 1032.6, 2400.0], ["TopMetal1", 1108.2, 2400.0], ["TopMetal1", 1183.8, 2400.0], ["TopMetal1", 1259.4, 2400.0], ["TopMetal1", 1335.0, 2400.0], ["TopMetal1", 1410.6, 2400.0], ["TopMetal1", 1486.2, 2400.0], ["TopMetal1", 1561.8, 2400.0], ["TopMetal1", 1637.4, 2400.0], ["TopMetal1", 1713.0, 2400.0], ["TopMetal1", 1788.6, 2400.0], ["TopMetal1", 1864.2, 2400.0],
]
