# ORFS synthesis settings

export DESIGN_NAME = fsync
export DESIGN_NICKNAME = fsync
export PLATFORM = ihp-sg13g2

# RTL list from the design description
FSYNC_DESIGN ?= design.json
export VERILOG_FILES = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FSYNC_DESIGN)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(abspath $(FSYNC_BUILD)/sdc/flow.sdc)

# SRAM views from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners, macros included, mapped at the slow corner where timing binds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# The area script maps for delay on this kit and met 7 ns where the speed script did not.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1

# Keep each unit as a module so that cells can be counted by unit
export FSYNC_UNITS = fsync_ingress fsync_parser fsync_config fsync_aligner fsync_scheduler \
                     fsync_frame_pointers fsync_dpll fsync_unpacker fsync_video_out fsync_mbist
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_units.tcl)

# Machine
export NUM_CORES = 4
