# ECO B on the database of ECO A, made from the base's spare cells alone, as a metal-only change of a
# later stepping would be. Run inside the patched copy (make eco-src-ab), whose build/ holds the result,
# with -D flow=build/metal.
include = "signoff/jig.toml"

[vars]
start = "../../eco_a/work/flow"    # ECO A's database, seen from the copy

# Every cell, the fill and the placement stay, and the changed nets are routed on met1 to met3, so
# met4, via3, met5 and via4 stay as they were too.
[frozen]
start = "$start/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["met4", "via3", "met5", "via4"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
