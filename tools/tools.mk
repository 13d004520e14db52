# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
SIGNOFF ?= signoff

# Pin the tools to a fixed set of cores when PIN_CPUS is given (taskset list, such as 0-7).
PIN_CPUS ?=
TASKSET = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

# Folder of the sign-off procedures for port budgets, which the constraints source
export SIGNOFF_SDC_DIR ?= /opt/signoff

# Synthesis
SYNTH = $(TASKSET) $(GATESYN) tools/synth.tcl

# Floorplan, placement and reports
PNR = $(TASKSET) $(LAYPNR) -exit -no_splash -threads $(NUM_CORES)

# Pictures, which the layout tool does not draw, and the GDS merge, from KLayout's Python module
PYTHON_EXE ?= python3
IMAGE = $(TASKSET) $(PYTHON_EXE)
MERGE = $(TASKSET) $(PYTHON_EXE)

# Antenna repair of the ECO, which leaves the held nets of the start layout alone
export ECO_ANTENNA_HOOK ?= tools/hooks/eco_antennas.tcl

# Layers of the 1.4 antenna ECO's nets
export SPARE_ANTENNA_HOOK ?= tools/hooks/antenna_layers.tcl

# Layers of the release 1.5 nets, held by the layout tool's own command
export ECO2_LAYER_HOOK ?= tools/hooks/eco2_layers.tcl
