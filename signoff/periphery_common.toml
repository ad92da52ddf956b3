# what both layouts of the top share: modes, macros, crossings and scan

[[mode]]
name = "func"
sdc = ["constraints/periphery_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/periphery_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.v"]

[[macro]]
name = "column_readout"
lef = "build/column_readout/column_readout.lef"
gds = "build/column_readout/7_final.gds"
lib = { slow = "build/column_readout/column_readout_ss.lib", typical = "build/column_readout/column_readout_tt.lib", fast = "build/column_readout/column_readout_ff.lib" }

[[timing.macro_pin]]
name = ["g_bank[*].u_ram.u_sram/addr0*", "g_bank[*].u_ram.u_sram/wmask0*", "g_bank[*].u_ram.u_sram/addr1*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; they are held to the constraints' max transition"

# ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_top_config.u_config_crossing.toggle"]
reason = "the load toggle of the held configuration"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_config.u_config_crossing.running"]
reason = "the ring side's running state, set at the first ring edge after a ring reset, which starts one load"

[[crossing]]
scheme = "qualified"
from = ["u_top_config.held"]
reason = "held configuration, loaded in clk after the synchronized toggle has moved; the load after a clk reset counts only once a toggle moved by then has loaded it again, five edges on"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_config.u_status_crossing.acknowledge", "u_top_config.u_status_crossing.ring_running"]
reason = "the acknowledge of the status copy and the ring domain's running state"

# clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_top_config.u_status_crossing.request", "u_top_config.u_status_crossing.clk_running"]
reason = "the status request and the clk domain's running state"

[[crossing]]
scheme = "qualified"
from = ["u_top_config.u_status_crossing.held"]
reason = "status held still from its request to its acknowledge, copied only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_column0", "u_column1", "u_column2", "u_column3"]
modes = ["func"]
reason = "raw resets into the partitions, which release them through their own reset_sync; the partition's own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched in the layout"
