# TOP
DESIGN_NAME = velvetleaf_1k
DESIGN_JSON = design_1k.json

# SYNTHESIS
SYNTH_SDC = flow/constraints/func.sdc
ABC_CLOCK_PERIOD_IN_PS = 11428

# MACROS
ENVELOPE_RAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
COEFFICIENT_RAM = RM_IHPSG13_1P_64x64_c2_bm_bist
CAPTURE_RAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMS = $(ENVELOPE_RAM) $(COEFFICIENT_RAM) $(CAPTURE_RAM)

# FLOORPLAN
# Derived by the chip's rule from this design's first netlist, with 482,732 um2 of logic and 4,163 flops in the
# floorplan stage's log.
CORE_WIDTH = 2550.0
FROZEN_CORE_HEIGHT = 1689.66
FROZEN_DIE = 3310.0 2450.0

# STAGES
# The derivative is built and signed off at 87.5 MHz only.
FLOW_CONSTRAINTS ?= flow/constraints

# SIGN-OFF
SIGNOFF_GRADES = ""

# FUNCTIONAL CHANGE
# The released layout's GDS record, which the rebuilt base must equal before the patch goes on.
ECO_BASE_LAYERS = runs/037-gds-layers.txt
