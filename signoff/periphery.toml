include = ["signoff/periphery.limits.toml", "signoff/periphery_common.toml"]
design = "designs/periphery.json"

[files]
synth = "build/periphery/1_synth.v"
def = "build/periphery/7_final.def"
gds = "build/periphery/7_final.gds"

# release 1.4: the banks' clocks gated by their accesses
[[goal]]
figure = "power_mw"
max = 60.0
