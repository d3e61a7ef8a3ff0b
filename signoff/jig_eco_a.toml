# ECO A on the repaired base. Run inside the patched copy (make eco-src-a), whose build/ holds the result.
include = "signoff/jig.toml"

[vars]
start = "../../flow/repair"        # the base, seen from the copy: -D start=... for another run

[frozen]
start = "$start/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs/dither_enable*"]
reason = "ECO A adds the two DITHER register bits, which join existing cfg_clk leaves and scan chains."

# At most 300 cells added or moved
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
