ECO_START ?= $(FLOW_BUILD)/final
ECO_BUILD ?= build/eco
ECO_FINAL = $(ECO_BUILD)/final
ECO_TRIAL = $(ECO_BUILD)/trial
ECO_EQUIVALENCE = tools/eco_equivalence.sh
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_COMMON = eco/setup.tcl eco/settings.tcl flow/setup.tcl flow/settings.tcl
ECO_KIT = $(KIT_DIR)/dont_use.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
# stage.sh keeps its stamps and logs under FLOW_BUILD, which is the ECO's own folder here
ECO_STAGE = FLOW_BUILD=$(ECO_BUILD) FLOW_KIT=$(KIT_DIR) FLOW_SDC=constraints/func.sdc $(STAGE)

.PHONY: eco eco-swap eco-equivalence eco-equivalence-test eco-repair eco-route eco-finish eco-gds eco-reports eco-power eco-final-equivalence
.PHONY: eco-trial eco-trial-route eco-trial-finish eco-trial-gds eco-trial-reports eco-trial-signoff

eco: eco-gds eco-reports eco-final-equivalence

# replacement of the banned cells

eco-swap: kit
	$(ECO_STAGE) eco_swap $(ECO_BUILD)/swap.odb \
	  "$(ECO_START)/nitre_ldpc.odb $(ECO_KIT) eco/swap.tcl eco/plan_swap.py eco/replacement_table.py $(ECO_COMMON) constraints/func.sdc" -- \
	  env ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) $(PNR) eco/swap.tcl

eco-equivalence: eco-swap
	$(ECO_EQUIVALENCE) $(ECO_START)/nitre_ldpc.v $(ECO_BUILD)/swap.v $(ECO_BUILD)/equivalence

eco-final-equivalence: eco-finish
	$(ECO_EQUIVALENCE) $(ECO_START)/nitre_ldpc.v $(ECO_FINAL)/nitre_ldpc.v $(ECO_BUILD)/final_equivalence

# the proof must fail, with the exit code of a difference, on a copy of the swapped netlist whose
# first NAND2xp5 became a NOR
eco-equivalence-test: eco-swap
	mkdir -p $(ECO_BUILD)/equivalence_test
	awk '!done && /^ *NAND2xp5_ASAP7_75t_R /{sub(/NAND2xp5/, "NOR2xp67"); done=1} {print}' \
	  $(ECO_BUILD)/swap.v > $(ECO_BUILD)/equivalence_test/broken.v
	status=0; $(ECO_EQUIVALENCE) $(ECO_START)/nitre_ldpc.v $(ECO_BUILD)/equivalence_test/broken.v \
	  $(ECO_BUILD)/equivalence_test/run > $(ECO_BUILD)/equivalence_test/result.log 2>&1 || status=$$?; \
	  echo "equivalence of the broken copy: exit $$status"; test $$status -eq 1

# repair, route, fill and extraction

eco-repair: eco-swap
	$(ECO_STAGE) eco_repair $(ECO_BUILD)/repair.odb \
	  "$(ECO_STAMPS)/eco_swap eco/repair.tcl $(ECO_COMMON) constraints/func.sdc $(FLOW_HOOKS)/eco_repair_options.tcl" -- \
	  env ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) $(PNR) eco/repair.tcl

eco-route: eco-repair
	$(ECO_STAGE) eco_route $(ECO_BUILD)/route.odb \
	  "$(ECO_STAMPS)/eco_repair eco/route.tcl $(ECO_COMMON) $(FLOW_HOOKS)/eco_detail_route_end.tcl $(FLOW_HOOKS)/eco_repair_options.tcl" -- \
	  env ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_FROM=repair ECO_TO=route ECO_ROUTED_REPAIR=1 $(PNR) eco/route.tcl

eco-finish: eco-route
	$(ECO_STAGE) eco_finish $(ECO_FINAL)/nitre_ldpc.spef \
	  "$(ECO_STAMPS)/eco_route eco/finish.tcl $(ECO_COMMON)" -- \
	  env ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_FROM=route ECO_FINAL=$(ECO_FINAL) ECO_REPLACED=$(ECO_BUILD)/replaced.txt $(PNR) eco/finish.tcl

eco-gds: eco-finish
	$(ECO_STAGE) eco_gds $(ECO_FINAL)/nitre_ldpc.gds "$(ECO_STAMPS)/eco_finish scripts/merge_gds.py" -- \
	  $(PYTHON_EXE) scripts/merge_gds.py $(ECO_FINAL)/nitre_ldpc.def $(ECO_FINAL)/nitre_ldpc.gds

# setup at SS and hold at FF, one corner a session, in both modes: $(call eco_timing,FOLDER,STAMP)
define eco_timing
for mode in func shift; do for corner in SS FF; do \
  FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc ECO_CORNER=$$corner FLOW_BUILD=$(ECO_BUILD) FLOW_KIT=$(KIT_DIR) \
  $(STAGE) eco_report_$(notdir $(1))_$${mode}_$$corner $(1)/reports/$${mode}_$$corner.summary \
    "$(2) eco/report.tcl $(ECO_COMMON) constraints/$$mode.sdc" -- \
    env ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_FINAL=$(1) $(PNR) eco/report.tcl || exit 1; \
done; done
endef

eco-reports: eco-finish
	$(call eco_timing,$(ECO_FINAL),$(ECO_STAMPS)/eco_finish)

# trial: the swapped cells routed and timed without repair

eco-trial-route: eco-swap
	$(ECO_STAGE) eco_trial_route $(ECO_BUILD)/trial_route.odb \
	  "$(ECO_STAMPS)/eco_swap eco/route.tcl $(ECO_COMMON) $(FLOW_HOOKS)/eco_detail_route_end.tcl $(FLOW_HOOKS)/eco_repair_options.tcl" -- \
	  env ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_FROM=swap ECO_TO=trial_route $(PNR) eco/route.tcl

eco-trial-finish: eco-trial-route
	$(ECO_STAGE) eco_trial_finish $(ECO_TRIAL)/nitre_ldpc.spef \
	  "$(ECO_STAMPS)/eco_trial_route eco/finish.tcl $(ECO_COMMON)" -- \
	  env ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_FROM=trial_route ECO_FINAL=$(ECO_TRIAL) $(PNR) eco/finish.tcl

eco-trial-gds: eco-trial-finish
	$(ECO_STAGE) eco_trial_gds $(ECO_TRIAL)/nitre_ldpc.gds "$(ECO_STAMPS)/eco_trial_finish scripts/merge_gds.py" -- \
	  $(PYTHON_EXE) scripts/merge_gds.py $(ECO_TRIAL)/nitre_ldpc.def $(ECO_TRIAL)/nitre_ldpc.gds

eco-trial-reports: eco-trial-finish
	$(call eco_timing,$(ECO_TRIAL),$(ECO_STAMPS)/eco_trial_finish)

eco-trial: eco-trial-gds eco-trial-reports

# power and drop, from a scratch copy of the sign-off configuration: $(call eco_power,FOLDER,OUT)
# The feed points of the configuration follow the grid, so ECO_SIGNOFF_REV names the commit whose
# configuration matches the grid of ECO_START where the two differ.
ECO_SIGNOFF_REV ?=
ECO_SIGNOFF_SOURCE = $(if $(ECO_SIGNOFF_REV),git show $(ECO_SIGNOFF_REV):$(SIGNOFF_CONFIG),cat $(SIGNOFF_CONFIG))
define eco_power
$(ECO_SIGNOFF_SOURCE) | sed -e 's|^include = "\(.*\)"|include = "$(CURDIR)/\1"|' -e 's|^synth = .*|synth = "$(ECO_START)/synth.v"|' \
  -e 's|^def = .*|def = "$(1)/nitre_ldpc.def"|' -e 's|^gds = .*|gds = "$(1)/nitre_ldpc.gds"|' > $(1)/power_signoff.toml
signoff run $(1)/power_signoff.toml --only power,ir --out $(2)
endef

eco-trial-signoff: eco-trial-gds
	$(call eco_power,$(ECO_TRIAL),build/signoff/eco-trial)

eco-power: eco-gds
	$(call eco_power,$(ECO_FINAL),build/signoff/eco-final)
