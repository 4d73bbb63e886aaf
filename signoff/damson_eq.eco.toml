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
