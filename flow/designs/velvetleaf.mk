# TOP
DESIGN_NAME = velvetleaf
DESIGN_JSON = design.json

# SYNTHESIS
SYNTH_SDC = flow/constraints_100/func.sdc
ABC_CLOCK_PERIOD_IN_PS = 10000

# MACROS
ENVELOPE_RAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
COEFFICIENT_RAM = RM_IHPSG13_1P_64x64_c2_bm_bist
CAPTURE_RAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMS = $(ENVELOPE_RAM) $(COEFFICIENT_RAM) $(CAPTURE_RAM)

# FLOORPLAN
# The outline derived from the netlist at RTL freeze.
CORE_WIDTH = 2550.0
FROZEN_CORE_HEIGHT = 2362.50
FROZEN_DIE = 3310.0 3130.0

# STAGES
# The layout is built for the 100 MHz grade.
FLOW_CONSTRAINTS ?= flow/constraints_100

# SIGN-OFF
SIGNOFF_GRADES = "" _100

# FUNCTIONAL CHANGE
# The released layout's GDS record, which the rebuilt base must equal before the patch goes on.
ECO_BASE_LAYERS = runs/031-gds-layers.txt
