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
  ["TopMetal1", 310.08, 100.0], ["TopMetal1", 385.68, 100.0], ["TopMetal1", 461.28, 100.0], ["TopMetal1", 536.88, 100.0], ["TopMetal1", 612.48, 100.0], ["TopMetal1", 688.08, 100.0], ["TopMetal1", 763.68, 100.0], ["TopMetal1", 839.28, 100.0], ["TopMetal1", 914.88, 100.0], ["TopMetal1", 990.48, 100.0], ["TopMetal1", 1066.08, 100.0], ["TopMetal1", 1141.68, 100.0], ["TopMetal1", 1217.28, 100.0], ["TopMetal1", 1292.88, 100.0], ["TopMetal1", 1368.48, 100.0], ["TopMetal1", 1444.08, 100.0], ["TopMetal1", 1519.68, 100.0], ["TopMetal1", 1595.28, 100.0], ["TopMetal1", 1670.88, 100.0], ["TopMetal1", 1746.48, 100.0], ["TopMetal1", 1822.08, 100.0], ["TopMetal1", 1897.68, 100.0],
  ["TopMetal1", 310.08, 300.0], ["TopMetal1", 385.68, 300.0], ["TopMetal1", 461.28, 300.0], ["TopMetal1", 536.88, 300.0], ["TopMetal1", 612.48, 300.0], ["TopMetal1", 688.08, 300.0], ["TopMetal1", 763.68, 300.0], ["TopMetal1", 839.28, 300.0], ["TopMetal1", 914.88, 300.0], ["TopMetal1", 990.48, 300.0], ["TopMetal1", 1066.08, 300.0], ["TopMetal1", 1141.68, 300.0], ["TopMetal1", 1217.28, 300.0], ["TopMetal1", 1292.88, 300.0], ["TopMetal1", 1368.48, 300.0], ["TopMetal1", 1444.08, 300.0], ["TopMetal1", 1519.68, 300.0], ["TopMetal1", 1595.28, 300.0], ["TopMetal1", 1670.88, 300.0], ["TopMetal1", 1746.48, 300.0], ["TopMetal1", 1822.08, 300.0], ["TopMetal1", 1897.68, 300.0],
  ["TopMetal1", 83.28, 500.0], ["TopMetal1", 158.88, 500.0], ["TopMetal1", 234.48, 500.0], ["TopMetal1", 310.08, 500.0], ["TopMetal1", 385.68, 500.0], ["TopMetal1", 461.28, 500.0], ["TopMetal1", 536.88, 500.0], ["TopMetal1", 612.48, 500.0], ["TopMetal1", 688.08, 500.0], ["TopMetal1", 763.68, 500.0], ["TopMetal1", 839.28, 500.0], ["TopMetal1", 914.88, 500.0], ["TopMetal1", 990.48, 500.0], ["TopMetal1", 1066.08, 500.0], ["TopMetal1", 1141.68, 500.0], ["TopMetal1", 1217.28, 500.0], ["TopMetal1", 1292.88, 500.0], ["TopMetal1", 1368.48, 500.0], ["TopMetal1", 1444.08, 500.0], ["TopMetal1", 1519.68, 500.0], ["TopMetal1", 1595.28, 500.0], ["TopMetal1", 1670.88, 500.0], ["TopMetal1", 1746.48, 500.0], ["TopMetal1", 1822.08, 500.0], ["TopMetal1", 1897.68, 500.0],
  ["TopMetal1", 83.28, 700.0], ["TopMetal1", 158.88, 700.0], ["TopMetal1", 234.48, 700.0], ["TopMetal1", 310.08, 700.0], ["TopMetal1", 385.68, 700.0], ["TopMetal1", 461.28, 700.0], ["TopMetal1", 536.88, 700.0], ["TopMetal1", 612.48, 700.0], ["TopMetal1", 688.08, 700.0], ["TopMetal1", 763.68, 700.0], ["TopMetal1", 839.28, 700.0], ["TopMetal1", 914.88, 700.0], ["TopMetal1", 990.48, 700.0], ["TopMetal1", 1066.08, 700.0], ["TopMetal1", 1141.68, 700.0], ["TopMetal1", 1217.28, 700.0], ["TopMetal1", 1292.88, 700.0], ["TopMetal1", 1368.48, 700.0], ["TopMetal1", 1444.08, 700.0], ["TopMetal1", 1519.68, 700.0], ["TopMetal1", 1595.28, 700.0], ["TopMetal1", 1670.88, 700.0], ["TopMetal1", 1746.48, 700.0], ["TopMetal1", 1822.08, 700.0], ["TopMetal1", 1897.68, 700.0],
  ["TopMetal1", 83.28, 900.0], ["TopMetal1", 158.88, 900.0], ["TopMetal1", 234.48, 900.0], ["TopMetal1", 310.08, 900.0], ["TopMetal1", 385.68, 900.0], ["TopMetal1", 461.28, 900.0], ["TopMetal1", 536.88, 900.0], ["TopMetal1", 612.48, 900.0], ["TopMetal1", 688.08, 900.0], ["TopMetal1", 763.68, 900.0], ["TopMetal1", 839.28, 900.0], ["TopMetal1", 914.88, 900.0], ["TopMetal1", 990.48, 900.0], ["TopMetal1", 1066.08, 900.0], ["TopMetal1", 1141.68, 900.0], ["TopMetal1", 1217.28, 900.0], ["TopMetal1", 1292.88, 900.0], ["TopMetal1", 1368.48, 900.0], ["TopMetal1", 1444.08, 900.0], ["TopMetal1", 1519.68, 900.0], ["TopMetal1", 1595.28, 900.0], ["TopMetal1", 1670.88, 900.0], ["TopMetal1", 1746.48, 900.0], ["TopMetal1", 1822.08, 900.0], ["TopMetal1", 1897.68, 900.0],
  ["TopMetal1", 83.28, 1100.0], ["TopMetal1", 158.88, 1100.0], ["TopMetal1", 234.48, 1100.0], ["TopMetal1", 310.08, 1100.0], ["TopMetal1", 385.68, 1100.0], ["TopMetal1", 461.28, 1100.0], ["TopMetal1", 536.88, 1100.0], ["TopMetal1", 612.48, 1100.0], ["TopMetal1", 688.08, 1100.0], ["TopMetal1", 763.68, 1100.0], ["TopMetal1", 839.28, 1100.0], ["TopMetal1", 914.88, 1100.0], ["TopMetal1", 990.48, 1100.0], ["TopMetal1", 1066.08, 1100.0], ["TopMetal1", 1141.68, 1100.0], ["TopMetal1", 1217.28, 1100.0], ["TopMetal1", 1292.88, 1100.0], ["TopMetal1", 1368.48, 1100.0], ["TopMetal1", 1444.08, 1100.0], ["TopMetal1", 1519.68, 1100.0], ["TopMetal1", 1595.28, 1100.0], ["TopMetal1", 1670.88, 1100.0], ["TopMetal1", 1746.48, 1100.0], ["TopMetal1", 1822.08, 1100.0], ["TopMetal1", 1897.68, 1100.0],
  ["TopMetal1", 83.28, 1300.0], ["TopMetal1", 158.88, 1300.0], ["TopMetal1", 234.48, 1300.0], ["TopMetal1", 310.08, 1300.0], ["TopMetal1", 385.68, 1300.0], ["TopMetal1", 461.28, 1300.0], ["TopMetal1", 536.88, 1300.0], ["TopMetal1", 612.48, 1300.0], ["TopMetal1", 688.08, 1300.0], ["TopMetal1", 763.68, 1300.0], ["TopMetal1", 839.28, 1300.0], ["TopMetal1", 914.88, 1300.0], ["TopMetal1", 990.48, 1300.0], ["TopMetal1", 1066.08, 1300.0], ["TopMetal1", 1141.68, 1300.0], ["TopMetal1", 1217.28, 1300.0], ["TopMetal1", 1292.88, 1300.0], ["TopMetal1", 1368.48, 1300.0], ["TopMetal1", 1444.08, 1300.0], ["TopMetal1", 1519.68, 1300.0], ["TopMetal1", 1595.28, 1300.0], ["TopMetal1", 1670.88, 1300.0], ["TopMetal1", 1746.48, 1300.0], ["TopMetal1", 1822.08, 1300.0], ["TopMetal1", 1897.68, 1300.0],
  ["TopMetal1", 83.28, 1500.0], ["TopMetal1", 158.88, 1500.0], ["TopMetal1", 234.48, 1500.0], ["TopMetal1", 310.08, 1500.0], ["TopMetal1", 385.68, 1500.0], ["TopMetal1", 461.28, 1500.0], ["TopMetal1", 536.88, 1500.0], ["TopMetal1", 612.48, 1500.0], ["TopMetal1", 688.08, 1500.0], ["TopMetal1", 763.68, 1500.0], ["TopMetal1", 839.28, 1500.0], ["TopMetal1", 914.88, 1500.0], ["TopMetal1", 990.48, 1500.0], ["TopMetal1", 1066.08, 1500.0], ["TopMetal1", 1141.68, 1500.0], ["TopMetal1", 1217.28, 1500.0], ["TopMetal1", 1292.88, 1500.0], ["TopMetal1", 1368.48, 1500.0], ["TopMetal1", 1444.08, 1500.0], ["TopMetal1", 1519.68, 1500.0], ["TopMetal1", 1595.28, 1500.0], ["TopMetal1", 1670.88, 1500.0], ["TopMetal1", 1746.48, 1500.0], ["TopMetal1", 1822.08, 1500.0], ["TopMetal1", 1897.68, 1500.0],
  ["TopMetal1", 83.28, 1700.0], ["TopMetal1", 158.88, 1700.0], ["TopMetal1", 234.48, 1700.0], ["TopMetal1", 310.08, 1700.0], ["TopMetal1", 385.68, 1700.0], ["TopMetal1", 461.28, 1700.0], ["TopMetal1", 536.88, 1700.0], ["TopMetal1", 612.48, 1700.0], ["TopMetal1", 688.08, 1700.0], ["TopMetal1", 763.68, 1700.0], ["TopMetal1", 839.28, 1700.0], ["TopMetal1", 914.88, 1700.0], ["TopMetal1", 990.48, 1700.0], ["TopMetal1", 1066.08, 1700.0], ["TopMetal1", 1141.68, 1700.0], ["TopMetal1", 1217.28, 1700.0], ["TopMetal1", 1292.88, 1700.0], ["TopMetal1", 1368.48, 1700.0], ["TopMetal1", 1444.08, 1700.0], ["TopMetal1", 1519.68, 1700.0], ["TopMetal1", 1595.28, 1700.0], ["TopMetal1", 1670.88, 1700.0], ["TopMetal1", 1746.48, 1700.0], ["TopMetal1", 1822.08, 1700.0], ["TopMetal1", 1897.68, 1700.0],
  ["TopMetal1", 83.28, 1900.0], ["TopMetal1", 158.88, 1900.0], ["TopMetal1", 234.48, 1900.0], ["TopMetal1", 310.08, 1900.0], ["TopMetal1", 385.68, 1900.0], ["TopMetal1", 461.28, 1900.0], ["TopMetal1", 536.88, 1900.0], ["TopMetal1", 612.48, 1900.0], ["TopMetal1", 688.08, 1900.0], ["TopMetal1", 763.68, 1900.0], ["TopMetal1", 839.28, 1900.0], ["TopMetal1", 914.88, 1900.0], ["TopMetal1", 990.48, 1900.0], ["TopMetal1", 1066.08, 1900.0], ["TopMetal1", 1141.68, 1900.0], ["TopMetal1", 1217.28, 1900.0], ["TopMetal1", 1292.88, 1900.0], ["TopMetal1", 1368.48, 1900.0], ["TopMetal1", 1444.08, 1900.0], ["TopMetal1", 1519.68, 1900.0], ["TopMetal1", 1595.28, 1900.0], ["TopMetal1", 1670.88, 1900.0], ["TopMetal1", 1746.48, 1900.0], ["TopMetal1", 1822.08, 1900.0], ["TopMetal1", 1897.68, 1900.0],
  ["TopMetal1", 83.28, 2100.0], ["TopMetal1", 158.88, 2100.0], ["TopMetal1", 234.48, 2100.0], ["TopMetal1", 310.08, 2100.0], ["TopMetal1", 385.68, 2100.0], ["TopMetal1", 461.28, 2100.0], ["TopMetal1", 536.88, 2100.0], ["TopMetal1", 612.48, 2100.0], ["TopMetal1", 688.08, 2100.0], ["TopMetal1", 763.68, 2100.0], ["TopMetal1", 839.28, 2100.0], ["TopMetal1", 914.88, 2100.0], ["TopMetal1", 990.48, 2100.0], ["TopMetal1", 1066.08, 2100.0], ["TopMetal1", 1141.68, 2100.0], ["TopMetal1", 1217.28, 2100.0], ["TopMetal1", 1292.88, 2100.0], ["TopMetal1", 1368.48, 2100.0], ["TopMetal1", 1444.08, 2100.0], ["TopMetal1", 1519.68, 2100.0], ["TopMetal1", 1595.28, 2100.0], ["TopMetal1", 1670.88, 2100.0], ["TopMetal1", 1746.48, 2100.0], ["TopMetal1", 1822.08, 2100.0], ["TopMetal1", 1897.68, 2100.0],
  ["TopMetal1", 83.28, 2300.0], ["TopMetal1", 158.88, 2300.0], ["TopMetal1", 234.48, 2300.0], ["TopMetal1", 310.08, 2300.0], ["TopMetal1", 385.68, 2300.0], ["TopMetal1", 461.28, 2300.0], ["TopMetal1", 536.88, 2300.0], ["TopMetal1", 612.48, 2300.0], ["TopMetal1", 688.08, 2300.0], ["TopMetal1", 763.68, 2300.0], ["TopMetal1", 839.28, 2300.0], ["TopMetal1", 914.88, 2300.0], ["TopMetal1", 990.48, 2300.0], ["TopMetal1", 1066.08, 2300.0], ["TopMetal1", 1141.68, 2300.0], ["TopMetal1", 1217.28, 2300.0], ["TopMetal1", 1292.88, 2300.0], ["TopMetal1", 1368.48, 2300.0], ["TopMetal1", 1444.08, 2300.0], ["TopMetal1", 1519.68, 2300.0], ["TopMetal1", 1595.28, 2300.0], ["TopMetal1", 1670.88, 2300.0], ["TopMetal1", 1746.48, 2300.0], ["TopMetal1", 1822.08, 2300.0], ["TopMetal1", 1897.68, 2300.0],
]
sources.VSS = [
  ["TopMetal1", 347.88, 200.0], ["TopMetal1", 423.48, 200.0], ["TopMetal1", 499.08, 200.0], ["TopMetal1", 574.68, 200.0], ["TopMetal1", 650.28, 200.0], ["TopMetal1", 725.88, 200.0], ["TopMetal1", 801.48, 200.0], ["TopMetal1", 877.08, 200.0], ["TopMetal1", 952.68, 200.0], ["TopMetal1", 1028.28, 200.0], ["TopMetal1", 1103.88, 200.0], ["TopMetal1", 1179.48, 200.0], ["TopMetal1", 1255.08, 200.0], ["TopMetal1", 1330.68, 200.0], ["TopMetal1", 1406.28, 200.0], ["TopMetal1", 1481.88, 200.0], ["TopMetal1", 1557.48, 200.0], ["TopMetal1", 1633.08, 200.0], ["TopMetal1", 1708.68, 200.0], ["TopMetal1", 1784.28, 200.0], ["TopMetal1", 1859.88, 200.0],
  ["TopMetal1", 45.48, 400.0], ["TopMetal1", 121.08, 400.0], ["TopMetal1", 196.68, 400.0], ["TopMetal1", 272.28, 400.0], ["TopMetal1", 347.88, 400.0], ["TopMetal1", 423.48, 400.0], ["TopMetal1", 499.08, 400.0], ["TopMetal1", 574.68, 400.0], ["TopMetal1", 650.28, 400.0], ["TopMetal1", 725.88, 400.0], ["TopMetal1", 801.48, 400.0], ["TopMetal1", 877.08, 400.0], ["TopMetal1", 952.68, 400.0], ["TopMetal1", 1028.28, 400.0], ["TopMetal1", 1103.88, 400.0], ["TopMetal1", 1179.48, 400.0], ["TopMetal1", 1255.08, 400.0], ["TopMetal1", 1330.68, 400.0], ["TopMetal1", 1406.28, 400.0], ["TopMetal1", 1481.88, 400.0], ["TopMetal1", 1557.48, 400.0], ["TopMetal1", 1633.08, 400.0], ["TopMetal1", 1708.68, 400.0], ["TopMetal1", 1784.28, 400.0], ["TopMetal1", 1859.88, 400.0],
  ["TopMetal1", 45.48, 600.0], ["TopMetal1", 121.08, 600.0], ["TopMetal1", 196.68, 600.0], ["TopMetal1", 272.28, 600.0], ["TopMetal1", 347.88, 600.0], ["TopMetal1", 423.48, 600.0], ["TopMetal1", 499.08, 600.0], ["TopMetal1", 574.68, 600.0], ["TopMetal1", 650.28, 600.0], ["TopMetal1", 725.88, 600.0], ["TopMetal1", 801.48, 600.0], ["TopMetal1", 877.08, 600.0], ["TopMetal1", 952.68, 600.0], ["TopMetal1", 1028.28, 600.0], ["TopMetal1", 1103.88, 600.0], ["TopMetal1", 1179.48, 600.0], ["TopMetal1", 1255.08, 600.0], ["TopMetal1", 1330.68, 600.0], ["TopMetal1", 1406.28, 600.0], ["TopMetal1", 1481.88, 600.0], ["TopMetal1", 1557.48, 600.0], ["TopMetal1", 1633.08, 600.0], ["TopMetal1", 1708.68, 600.0], ["TopMetal1", 1784.28, 600.0], ["TopMetal1", 1859.88, 600.0],
  ["TopMetal1", 45.48, 800.0], ["TopMetal1", 121.08, 800.0], ["TopMetal1", 196.68, 800.0], ["TopMetal1", 272.28, 800.0], ["TopMetal1", 347.88, 800.0], ["TopMetal1", 423.48, 800.0], ["TopMetal1", 499.08, 800.0], ["TopMetal1", 574.68, 800.0], ["TopMetal1", 650.28, 800.0], ["TopMetal1", 725.88, 800.0], ["TopMetal1", 801.48, 800.0], ["TopMetal1", 877.08, 800.0], ["TopMetal1", 952.68, 800.0], ["TopMetal1", 1028.28, 800.0], ["TopMetal1", 1103.88, 800.0], ["TopMetal1", 1179.48, 800.0], ["TopMetal1", 1255.08, 800.0], ["TopMetal1", 1330.68, 800.0], ["TopMetal1", 1406.28, 800.0], ["TopMetal1", 1481.88, 800.0], ["TopMetal1", 1557.48, 800.0], ["TopMetal1", 1633.08, 800.0], ["TopMetal1", 1708.68, 800.0], ["TopMetal1", 1784.28, 800.0], ["TopMetal1", 1859.88, 800.0],
  ["TopMetal1", 45.48, 1000.0], ["TopMetal1", 121.08, 1000.0], ["TopMetal1", 196.68, 1000.0], ["TopMetal1", 272.28, 1000.0], ["TopMetal1", 347.88, 1000.0], ["TopMetal1", 423.48, 1000.0], ["TopMetal1", 499.08, 1000.0], ["TopMetal1", 574.68, 1000.0], ["TopMetal1", 650.28, 1000.0], ["TopMetal1", 725.88, 1000.0], ["TopMetal1", 801.48, 1000.0], ["TopMetal1", 877.08, 1000.0], ["TopMetal1", 952.68, 1000.0], ["TopMetal1", 1028.28, 1000.0], ["TopMetal1", 1103.88, 1000.0], ["TopMetal1", 1179.48, 1000.0], ["TopMetal1", 1255.08, 1000.0], ["TopMetal1", 1330.68, 1000.0], ["TopMetal1", 1406.28, 1000.0], ["TopMetal1", 1481.88, 1000.0], ["TopMetal1", 1557.48, 1000.0], ["TopMetal1", 1633.08, 1000.0], ["TopMetal1", 1708.68, 1000.0], ["TopMetal1", 1784.28, 1000.0], ["TopMetal1", 1859.88, 1000.0],
  ["TopMetal1", 45.48, 1200.0], ["TopMetal1", 121.08, 1200.0], ["TopMetal1", 196.68, 1200.0], ["TopMetal1", 272.28, 1200.0], ["TopMetal1", 347.88, 1200.0], ["TopMetal1", 423.48, 1200.0], ["TopMetal1", 499.08, 1200.0], ["TopMetal1", 574.68, 1200.0], ["TopMetal1", 650.28, 1200.0], ["TopMetal1", 725.88, 1200.0], ["TopMetal1", 801.48, 1200.0], ["TopMetal1", 877.08, 1200.0], ["TopMetal1", 952.68, 1200.0], ["TopMetal1", 1028.28, 1200.0], ["TopMetal1", 1103.88, 1200.0], ["TopMetal1", 1179.48, 1200.0], ["TopMetal1", 1255.08, 1200.0], ["TopMetal1", 1330.68, 1200.0], ["TopMetal1", 1406.28, 1200.0], ["TopMetal1", 1481.88, 1200.0], ["TopMetal1", 1557.48, 1200.0], ["TopMetal1", 1633.08, 1200.0], ["TopMetal1", 1708.68, 1200.0], ["TopMetal1", 1784.28, 1200.0], ["TopMetal1", 1859.88, 1200.0],
  ["TopMetal1", 45.48, 1400.0], ["TopMetal1", 121.08, 1400.0], ["TopMetal1", 196.68, 1400.0], ["TopMetal1", 272.28, 1400.0], ["TopMetal1", 347.88, 1400.0], ["TopMetal1", 423.48, 1400.0], ["TopMetal1", 499.08, 1400.0], ["TopMetal1", 574.68, 1400.0], ["TopMetal1", 650.28, 1400.0], ["TopMetal1", 725.88, 1400.0], ["TopMetal1", 801.48, 1400.0], ["TopMetal1", 877.08, 1400.0], ["TopMetal1", 952.68, 1400.0], ["TopMetal1", 1028.28, 1400.0], ["TopMetal1", 1103.88, 1400.0], ["TopMetal1", 1179.48, 1400.0], ["TopMetal1", 1255.08, 1400.0], ["TopMetal1", 1330.68, 1400.0], ["TopMetal1", 1406.28, 1400.0], ["TopMetal1", 1481.88, 1400.0], ["TopMetal1", 1557.48, 1400.0], ["TopMetal1", 1633.08, 1400.0], ["TopMetal1", 1708.68, 1400.0], ["TopMetal1", 1784.28, 1400.0], ["TopMetal1", 1859.88, 1400.0],
  ["TopMetal1", 45.48, 1600.0], ["TopMetal1", 121.08, 1600.0], ["TopMetal1", 196.68, 1600.0], ["TopMetal1", 272.28, 1600.0], ["TopMetal1", 347.88, 1600.0], ["TopMetal1", 423.48, 1600.0], ["TopMetal1", 499.08, 1600.0], ["TopMetal1", 574.68, 1600.0], ["TopMetal1", 650.28, 1600.0], ["TopMetal1", 725.88, 1600.0], ["TopMetal1", 801.48, 1600.0], ["TopMetal1", 877.08, 1600.0], ["TopMetal1", 952.68, 1600.0], ["TopMetal1", 1028.28, 1600.0], ["TopMetal1", 1103.88, 1600.0], ["TopMetal1", 1179.48, 1600.0], ["TopMetal1", 1255.08, 1600.0], ["TopMetal1", 1330.68, 1600.0], ["TopMetal1", 1406.28, 1600.0], ["TopMetal1", 1481.88, 1600.0], ["TopMetal1", 1557.48, 1600.0], ["TopMetal1", 1633.08, 1600.0], ["TopMetal1", 1708.68, 1600.0], ["TopMetal1", 1784.28, 1600.0], ["TopMetal1", 1859.88, 1600.0],
  ["TopMetal1", 45.48, 1800.0], ["TopMetal1", 121.08, 1800.0], ["TopMetal1", 196.68, 1800.0], ["TopMetal1", 272.28, 1800.0], ["TopMetal1", 347.88, 1800.0], ["TopMetal1", 423.48, 1800.0], ["TopMetal1", 499.08, 1800.0], ["TopMetal1", 574.68, 1800.0], ["TopMetal1", 650.28, 1800.0], ["TopMetal1", 725.88, 1800.0], ["TopMetal1", 801.48, 1800.0], ["TopMetal1", 877.08, 1800.0], ["TopMetal1", 952.68, 1800.0], ["TopMetal1", 1028.28, 1800.0], ["TopMetal1", 1103.88, 1800.0], ["TopMetal1", 1179.48, 1800.0], ["TopMetal1", 1255.08, 1800.0], ["TopMetal1", 1330.68, 1800.0], ["TopMetal1", 1406.28, 1800.0], ["TopMetal1", 1481.88, 1800.0], ["TopMetal1", 1557.48, 1800.0], ["TopMetal1", 1633.08, 1800.0], ["TopMetal1", 1708.68, 1800.0], ["TopMetal1", 1784.28, 1800.0], ["TopMetal1", 1859.88, 1800.0],
  ["TopMetal1", 45.48, 2000.0], ["TopMetal1", 121.08, 2000.0], ["TopMetal1", 196.68, 2000.0], ["TopMetal1", 272.28, 2000.0], ["TopMetal1", 347.88, 2000.0], ["TopMetal1", 423.48, 2000.0], ["TopMetal1", 499.08, 2000.0], ["TopMetal1", 574.68, 2000.0], ["TopMetal1", 650.28, 2000.0], ["TopMetal1", 725.88, 2000.0], ["TopMetal1", 801.48, 2000.0], ["TopMetal1", 877.08, 2000.0], ["TopMetal1", 952.68, 2000.0], ["TopMetal1", 1028.28, 2000.0], ["TopMetal1", 1103.88, 2000.0], ["TopMetal1", 1179.48, 2000.0], ["TopMetal1", 1255.08, 2000.0], ["TopMetal1", 1330.68, 2000.0], ["TopMetal1", 1406.28, 2000.0], ["TopMetal1", 1481.88, 2000.0], ["TopMetal1", 1557.48, 2000.0], ["TopMetal1", 1633.08, 2000.0], ["TopMetal1", 1708.68, 2000.0], ["TopMetal1", 1784.28, 2000.0], ["TopMetal1", 1859.88, 2000.0],
  ["TopMetal1", 45.48, 2200.0], ["TopMetal1", 121.08, 2200.0], ["TopMetal1", 196.68, 2200.0], ["TopMetal1", 272.28, 2200.0], ["TopMetal1", 347.88, 2200.0], ["TopMetal1", 423.48, 2200.0], ["TopMetal1", 499.08, 2200.0], ["TopMetal1", 574.68, 2200.0], ["TopMetal1", 650.28, 2200.0], ["TopMetal1", 725.88, 2200.0], ["TopMetal1", 801.48, 2200.0], ["TopMetal1", 877.08, 2200.0], ["TopMetal1", 952.68, 2200.0], ["TopMetal1", 1028.28, 2200.0], ["TopMetal1", 1103.88, 2200.0], ["TopMetal1", 1179.48, 2200.0], ["TopMetal1", 1255.08, 2200.0], ["TopMetal1", 1330.68, 2200.0], ["TopMetal1", 1406.28, 2200.0], ["TopMetal1", 1481.88, 2200.0], ["TopMetal1", 1557.48, 2200.0], ["TopMetal1", 1633.08, 2200.0], ["TopMetal1", 1708.68, 2200.0], ["TopMetal1", 1784.28, 2200.0], ["TopMetal1", 1859.88, 2200.0],
  ["TopMetal1", 45.48, 2400.0], ["TopMetal1", 121.08, 2400.0], ["TopMetal1", 196.68, 2400.0], ["TopMetal1", 272.28, 2400.0], ["TopMetal1", 347.88, 2400.0], ["TopMetal1", 423.48, 2400.0], ["TopMetal1", 499.08, 2400.0], ["TopMetal1", 574.68, 2400.0], ["TopMetal1", 650.28, 2400.0], ["TopMetal1", 725.88, 2400.0], ["TopMetal1", 801.48, 2400.0], ["TopMetal1", 877.08, 2400.0], ["TopMetal1", 952.68, 2400.0], ["TopMetal1", 1028.28, 2400.0], ["TopMetal1", 1103.88, 2400.0], ["TopMetal1", 1179.48, 2400.0], ["TopMetal1", 1255.08, 2400.0], ["TopMetal1", 1330.68, 2400.0], ["TopMetal1", 1406.28, 2400.0], ["TopMetal1", 1481.88, 2400.0], ["TopMetal1", 1557.48, 2400.0], ["TopMetal1", 1633.08, 2400.0], ["TopMetal1", 1708.68, 2400.0], ["TopMetal1", 1784.28, 2400.0], ["TopMetal1", 1859.88, 2400.0],
]
