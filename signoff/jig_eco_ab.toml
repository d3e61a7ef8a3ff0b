# ECO B on the database of ECO A. Run inside the patched copy (make eco-src-ab), whose build/ holds the result.
include = "signoff/jig.toml"

[vars]
start = "../../eco_a/work/flow"    # ECO A's database, seen from the copy

[frozen]
start = "$start/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_channel0/u_biquad/round_up*", "u_channel1/u_biquad/round_up*"]
reason = "ECO B adds a rounding flag to each biquad, which joins the output register's clock leaf and a scan chain."

# At most 300 cells added or moved
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
