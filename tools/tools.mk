SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# synthesis: tools/synth.tcl OUT_DIR SDC FILES
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# place and route: one Tcl file of OpenROAD commands per call, with the program's own steps as hooks
PNR = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit -no_splash
FLOW_HOOKS ?= tools/hooks
export FLOW_HOOKS

# equivalence of a flow netlist with the RTL: tools/equivalence.sh NETLIST STAGES WORK FILES
EQUIVALENCE = tools/equivalence.sh

# synthesis with the modules of FLOW_KEEP_MODULES kept: tools/synth_keep.tcl OUT_DIR SDC FILES
SYNTHESIZE_KEEP = $(SYNTH_TOOL) tools/synth_keep.tcl

# one module built alone, for its constraints or least area: tools/synth_module.tcl OUT.v TOP SDC|- FILES
SYNTHESIZE_MODULE = $(SYNTH_TOOL) tools/synth_module.tcl

# equivalence of two netlists of logic alone (top boundary): tools/boundary_equivalence.sh WORK_DIR
BOUNDARY_EQUIVALENCE = tools/boundary_equivalence.sh
