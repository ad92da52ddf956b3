# the metal-only ECO of the bunch_reset flag on the base layers of release 1.2
include = ["signoff/periphery.limits.toml", "signoff/periphery_common.toml"]
design = "designs/periphery_eco.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/periphery_eco/7_final.def"
gds = "build/periphery_eco/7_final.gds"

[frozen]
start = "build/periphery/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["met4", "met5", "via3", "via4"]
reason = "the change takes spare cells of the base layers and masks met1 to met3 and their vias alone"

# the ECO's own targets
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

# 14 new nets, 7 nets that gain or lose a pin and the 2 tie nets that lose
# loads (runs/periphery_eco.rst)
[[goal]]
figure = "nets_rerouted"
max = 23
