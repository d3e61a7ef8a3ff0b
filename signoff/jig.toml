include = "signoff/jig.limits.toml"
patience = 4                       # 50,000 cells and six SRAMs, flat
design = "design.json"

[vars]
flow = "build/flow"                # a kept copy of a run: -D flow=build/runs/NAME

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/views/lib/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jig_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jig_shift.sdc"]

# TIMING
[timing]
max_slew_ns = 1.5
max_delay_ns = 6.0                 # reset pins to their synchronizers

[[timing.port]]
name = ["dl_*"]
load_ff = 10                       # abuts the delay-line drivers

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan pins in the functional mode: the scan flops' SCD inputs stay timed with scan_en at 0
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# The tester's budgets in scan shift and capture
[[timing.port]]
name = ["seq_*", "axi_*", "dl_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.macro_pin]]
name = [
  "u_channel0/u_sine_a/u_macro/addr0", "u_channel0/u_sine_a/u_macro/addr1", "u_channel0/u_sine_a/u_macro/wmask0",
  "u_channel0/u_linearizer/u_low/u_macro/addr0", "u_channel0/u_linearizer/u_low/u_macro/addr1", "u_channel0/u_linearizer/u_low/u_macro/wmask0",
  "u_channel0/u_linearizer/u_high/u_macro/addr0", "u_channel0/u_linearizer/u_high/u_macro/addr1", "u_channel0/u_linearizer/u_high/u_macro/wmask0",
  "u_channel1/u_sine_a/u_macro/addr0", "u_channel1/u_sine_a/u_macro/addr1", "u_channel1/u_sine_a/u_macro/wmask0",
  "u_channel1/u_linearizer/u_low/u_macro/addr0", "u_channel1/u_linearizer/u_low/u_macro/addr1", "u_channel1/u_linearizer/u_low/u_macro/wmask0",
  "u_channel1/u_linearizer/u_high/u_macro/addr0", "u_channel1/u_linearizer/u_high/u_macro/addr1", "u_channel1/u_linearizer/u_high/u_macro/wmask0",
]
reason = "The SRAMs' typical Liberty limits address and mask pins to 0.04 ns, which no sky130hd driver meets at ss (a buf_16 gives about 50 ps at the pin). The setup and hold tables of these pins do not depend on slew, so they are held to the SDC's 1.5 ns and driven from strong buffers at the halo edge."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_word_reset.sync_q"]
modes = ["func"]
reason = "Asynchronous word-domain reset pin. It clears both stages of u_word_reset at once, and the release reaches the word domain through both stages on clk."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.sync_q", "u_cfg_reset_word.sync_q"]
modes = ["func"]
reason = "Asynchronous configuration-domain reset pin. It clears u_cfg_reset (on cfg_clk) and u_cfg_reset_word (on clk, for the divider clear) at once, and each releases through its own two stages."

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive, so the reset pins reach only the synchronizer flops, and the tester holds both pins high during scan."

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0 (interface notes, AXI4-Lite slave)."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "Registers are 32 bits wide and word aligned, so address bits 1:0 are ignored (interface notes, Address map)."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "Scan flops and chains are added by the flow after global placement. The scan ports stand in the RTL with scan_out tied low, and scan_en already drives the clock gates' test enable."
