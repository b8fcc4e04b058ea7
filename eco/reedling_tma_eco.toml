include = ["signoff/reedling_tma.limits.toml", "signoff/reedling_tma.sources.toml", "signoff/reedling_tma.common.toml"]
name = "reedling_tma-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/7_final.odb"
gds = "build/eco/flow/7_final.gds"

# Release 1.2's base layers are taken as made. The new register is a spare flop that joins the
# csr cluster gate's leaf net, so the clock tree gains one sink and nothing else.
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9", "V7"]
except = ["spare_03_flop"]
reason = "the spill_lost register is spare flop spare_03_flop, which the patch clocks from a leaf net of the csr cluster gate"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
