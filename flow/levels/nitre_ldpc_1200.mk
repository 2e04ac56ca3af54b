# The 1,200 MHz grade (make LEVEL=nitre_ldpc_1200 TARGET, or make TARGET-1200): the frozen RTL on
# the updated kit from synthesis on, through the frozen database's flow scripts with the settings
# below and those of flow/levels/nitre_ldpc_1200.tcl. The periods come from the grade's sign-off
# configuration (scripts/level_settings.py), as for every level.
FLOW_BUILD := build/grade/flow
FLOW_THREADS := 4
KIT_DIR := build/kit
FLOW_KIT := $(KIT_DIR)
DESIGN_JSON := designs/nitre_ldpc_1200.json
SIGNOFF_CONFIG := signoff/nitre_ldpc_1200.toml
FLOW_SETTINGS := flow/levels/nitre_ldpc_1200.tcl
SIGNOFF_RUN := build/signoff/nitre_ldpc_1200
# Synthesis maps to LVT alone (the RTL's own clock gates stay RVT); SLVT comes in later, on the
# failing cones only.
FLOW_SYNTH_DONT_USE := *_ASAP7_75t_R *_ASAP7_75t_SL
export FLOW_SYNTH_DONT_USE
FEED_CONFIG := signoff/nitre_ldpc_1200.level.toml
# the grade's bumps stay off the process monitor's keep-out
FEED_ARGS := --clear-keep-out
# hand-off views of the grade's database (make views-1200), committed under views/grade
VIEWS_BUILD := build/grade/views
VIEWS_DATABASES := grade
VIEWS_FROM_grade := $(FLOW_BUILD)/final
VIEWS_TEST_DATABASE := grade
