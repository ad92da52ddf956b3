include = ["signoff/periphery.limits.toml", "signoff/periphery_common.toml"]
design = "designs/periphery.json"

[files]
synth = "build/periphery/1_synth.v"
def = "build/periphery/7_final.def"
gds = "build/periphery/7_final.gds"

# release 1.5: 48 mW for the SRAMs, four partitions at 8.0 mW and 13.0 mW for the top's own cells and SRAM edges
[[goal]]
figure = "power_mw"
max = 93.0
