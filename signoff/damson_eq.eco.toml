[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# the ECO is a script on the layout of the second ECO. The registers that its patch adds join leaves of
# the clock tree, so each is listed under except by the name that build/eco/eco_report.txt gives
[frozen]
start = "build/eco2/final.odb"
keep = ["ports", "pins", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

# ECO 2: the clear bits of a STATUS write are held beside the access kind until the core's
# acknowledge, and the core applies them in the cycle in which the request toggle leaves its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_regs.access_clear"]
reason = "clear bits held by the APB end until the request toggle has passed the core's synchronizer, whose output enables their use"
