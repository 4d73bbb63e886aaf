[files]
synth = "build/eco2/synth.v"
odb = "build/eco2/final.odb"
gds = "build/eco2/final.gds"

# the ECO is a script on the closed base layout. The registers that its patch adds join leaves of
# the clock tree, so each is listed under except by the name that build/eco2/eco_report.txt gives
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "outline", "clock_tree"]
layers = ["TopMetal1"]
except = [
  # held clear bits of a STATUS write, on the leaf of the request words' clock gate
  "u_regs.request_clear[0]$_DFF_PN0_",
  "u_regs.request_clear[1]$_DFF_PN0_",
  # sticky subtraction bits, on spare sinks of ungated clk_core leaves
  "u_regs.subtract_seen[0]$_DFF_PN0_",
  "u_regs.subtract_seen[1]$_DFF_PN0_",
]
reason = "ECO 2 adds four flip-flops, each joined to an existing clock-tree leaf with room under the fanout limit; the tree's buffers, places and other sinks stay as they are"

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
