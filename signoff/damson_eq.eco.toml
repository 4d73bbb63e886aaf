[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# the ECO is a script on the layout of the second ECO. The registers that its patch adds join leaves of
# the clock tree, so each is listed under except by the name that build/eco/eco_report.txt gives
[frozen]
start = "build/eco2/final.odb"
keep = ["ports", "pins", "outline", "clock_tree"]
layers = ["TopMetal1"]
except = [
  # impulse count of channel 0, on a leaf of the slicer's result clock gate
  "u_comb.u_slicer.g_freeze[0].count[0]$_DFFE_PN0P_",
  "u_comb.u_slicer.g_freeze[0].count[1]$_DFFE_PN0P_",
  "u_comb.u_slicer.g_freeze[0].count[2]$_DFFE_PN0P_",
  "u_comb.u_slicer.g_freeze[0].count[3]$_DFFE_PN0P_",
  # impulse count of channel 1, on the other leaf of that gate
  "u_comb.u_slicer.g_freeze[1].count[0]$_DFFE_PN0P_",
  "u_comb.u_slicer.g_freeze[1].count[1]$_DFFE_PN0P_",
  "u_comb.u_slicer.g_freeze[1].count[2]$_DFFE_PN0P_",
  "u_comb.u_slicer.g_freeze[1].count[3]$_DFFE_PN0P_",
]
reason = "ECO 1 adds eight flip-flops, each joined to an existing leaf of the slicer's result clock gate with room under the fanout limit; the tree's buffers, places and other sinks stay as they are"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

# ECO 2: the clear bits of a STATUS write are held with the other request words until the next
# request, and the core applies them in the cycle in which the request toggle leaves its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_regs.request_clear"]
reason = "clear bits held by the APB end until the request toggle has passed the core's synchronizer, whose output enables their use"
