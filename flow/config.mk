# DESIGN
export PLATFORM         = sky130hd
export DESIGN_NAME      = jig_top
export DESIGN_NICKNAME  = jig

NTONES ?= 1
export VERILOG_FILES      = $(foreach file,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(abspath $(file)))
export VERILOG_TOP_PARAMS = NTONES $(NTONES)
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(abspath constraints/jig_func.sdc)

# SRAM VIEWS
# Run-time copies from scripts/sram_views.py: antenna gate area on inputs, no 0.04 ns pin slew limit
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(abspath build/views/lef/$(macro).lef))
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(abspath build/views/lib/$(macro).lib))

# CORNERS
# The SRAMs have a typical view only, so it serves both corners and gets its own derate in the flow.
LIBERTY_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# The area script maps for delay; ripple adders from the stock adder map are too slow at ss.
# Booth encoding halves the partial products of the biquad and tone multipliers.
export ABC_AREA           = 1
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc -booth
export SYNTH_HIERARCHICAL = 1

# RUN
export NUM_CORES = 8
