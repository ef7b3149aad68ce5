# SYNTHESIS
# Only synthesis runs in ORFS. The stages after it are the Tcl scripts beside this file.
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN ?= velvetleaf
include $(PROJECT_ROOT)/flow/designs/$(DESIGN).mk

export DESIGN_NAME
export PLATFORM = ihp-sg13g2

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/$(DESIGN_JSON)'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)) $(EXTRA_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang

# The design file's defines, such as the derivative's envelope depth and top module name, go to slang as -D.
DEFINES := $(shell python3 -c "import json; defines = json.load(open('$(PROJECT_ROOT)/$(DESIGN_JSON)')).get('defines', {}); \
  print(' '.join(f'-D {name}={value}' for name, value in defines.items()))")
ifneq ($(DEFINES),)
export VERILOG_DEFINES = $(DEFINES)
endif

# Synthesis maps for the grade that the layout is built for.
export SDC_FILE = $(PROJECT_ROOT)/$(SYNTH_SDC)
export ABC_CLOCK_PERIOD_IN_PS

# MACROS AND PADS
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(KIT)/lef/$(ram).lef) $(KIT)/lef/sg13g2_io.lef $(KIT)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach ram,$(SRAMS),$(KIT)/lib/$(ram)_slow_1p08V_125C.lib) $(KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach ram,$(SRAMS),$(KIT)/lib/$(ram)_fast_1p32V_m55C.lib) $(KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach ram,$(SRAMS),$(KIT)/lib/$(ram)_typ_1p20V_25C.lib) $(KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Logic is mapped at the slow corner, where the design is closed.
export LIB_FILES = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Without the pads here, ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_70x70

# MAPPING
# The area script maps for delay and gave the faster netlist on this kit.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 4096
export SKIP_REPORT_METRICS = 1
