# Normalization ECO on the 1,200 MHz grade's routed database (configuration nitre_ldpc_1200-eco):
# the patched RTL and bench, their synthesis with the grade's settings, and the scripted stages
# from the grade's final database to the ECO's GDS. Every stage reruns when the contents of its
# inputs change (flow/stage.sh).
NORM_BUILD ?= build/grade-eco
NORM_SRC = $(NORM_BUILD)/src
NORM_PATCHES = eco/norm/rtl.patch eco/norm/bench.patch
NORM_JSON = designs/nitre_ldpc_1200_eco.json
NORM_STAGE = FLOW_BUILD=$(NORM_BUILD) $(STAGE)

.PHONY: norm-src

# rtl/ and tb/ stay as released: the patches apply to a copy of both
norm-src:
	$(NORM_STAGE) norm_src $(NORM_SRC)/rtl/nitre_normalize.sv "$(wildcard rtl/*.sv tb/*.sv) $(NORM_PATCHES)" -- \
	  sh -c 'rm -rf $(NORM_SRC) && mkdir -p $(NORM_SRC) && cp -r rtl tb $(NORM_SRC)/ && \
	    for patch in $(NORM_PATCHES); do patch -s -p1 -d $(NORM_SRC) < $$patch || exit 1; done'

# the patched RTL with the grade's synthesis settings, the normalizer kept as a module
NORM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(NORM_JSON)"))["files"]))')
NORM_SYNTH = $(NORM_BUILD)/synth
.PHONY: norm-synth
norm-synth: norm-src kit
	$(MAKE) LEVEL=nitre_ldpc_1200 norm-synth-level

.PHONY: norm-synth-level
norm-synth-level:
	FLOW_KEEP_MODULES=nitre_normalize \
	$(NORM_STAGE) norm_synth $(NORM_SYNTH)/nitre_ldpc.v "$(NORM_JSON) $(NORM_RTL) constraints/func.sdc tools/synth.tcl tools/synth_keep.tcl $(FLOW_KIT)/dont_use.txt" -- \
	  $(SYNTHESIZE_KEEP) $(NORM_SYNTH) constraints/func.sdc $(NORM_RTL)

# the normalizer built alone for the shortest path from the minimum: the patch's cells at each
# of the 64 minima of the min trackers
NORM_PATCH = $(NORM_BUILD)/patch
.PHONY: norm-normalizer norm-compose norm-patch norm-repair norm-route norm-finish norm-gds norm-eco
norm-normalizer: norm-src kit
	FLOW_KIT=$(KIT_DIR) FLOW_SYNTH_DONT_USE="*_ASAP7_75t_R *_ASAP7_75t_SL" \
	$(NORM_STAGE) norm_normalizer $(NORM_PATCH)/normalizer.v \
	  "$(NORM_SRC)/rtl/nitre_normalize.sv eco/norm/normalizer.sdc tools/synth_module.tcl $(KIT_DIR)/dont_use.txt" -- \
	  $(SYNTHESIZE_MODULE) $(NORM_PATCH)/normalizer.v nitre_normalize eco/norm/normalizer.sdc $(NORM_SRC)/rtl/nitre_normalize.sv

# the plan of the patch: the grade's final netlist against the patched synthesized netlist
norm-compose: norm-synth norm-normalizer gds-1200
	$(NORM_STAGE) norm_compose $(NORM_PATCH)/patch.txt \
	  "$(NORM_SYNTH)/nitre_ldpc_flat.v $(NORM_PATCH)/normalizer.v build/grade/flow/final/nitre_ldpc.v build/grade/flow/final/nitre_ldpc.def eco/norm/compose.py eco/norm/netlist.py $(BOUNDARY_EQUIVALENCE)" -- \
	  env NORM_PROVE=$(BOUNDARY_EQUIVALENCE) python3 eco/norm/compose.py build/grade/flow/final/nitre_ldpc.v build/grade/flow/final/nitre_ldpc.def \
	    $(NORM_SYNTH)/nitre_ldpc_flat.v $(NORM_PATCH)/normalizer.v $(NORM_PATCH)

# the layout stages run with the grade's settings, from its final database
NORM_COMMON = flow/scan.tcl eco/setup.tcl eco/settings.tcl eco/norm/settings.tcl flow/setup.tcl flow/settings.tcl flow/levels/nitre_ldpc_1200.tcl
NORM_ENV = env ECO_START=build/grade/flow/final ECO_BUILD=$(NORM_BUILD) NORM_PLAN=$(NORM_PATCH) ECO_FINAL=$(NORM_BUILD)/final
NORM_LAYOUT = $(MAKE) LEVEL=nitre_ldpc_1200 norm-layout-stage
norm-patch: norm-compose
	$(NORM_LAYOUT) NORM_STEP=patch NORM_OUT=$(NORM_BUILD)/patch.odb NORM_INPUTS="$(NORM_PATCH)/patch.txt build/grade/flow/final/nitre_ldpc.odb build/grade/flow/scan_chains.txt"
norm-repair: norm-patch
	$(NORM_LAYOUT) NORM_STEP=repair NORM_OUT=$(NORM_BUILD)/repair.odb NORM_INPUTS="$(NORM_BUILD)/stamps/norm_patch $(FLOW_HOOKS)/eco_repair_options.tcl"
norm-route: norm-repair
	$(NORM_LAYOUT) NORM_STEP=route NORM_OUT=$(NORM_BUILD)/route.odb NORM_INPUTS="$(NORM_BUILD)/stamps/norm_repair $(FLOW_HOOKS)/eco_detail_route_end.tcl $(FLOW_HOOKS)/eco_repair_options.tcl"
norm-finish: norm-route
	$(NORM_LAYOUT) NORM_STEP=finish NORM_OUT=$(NORM_BUILD)/final/nitre_ldpc.spef NORM_INPUTS="$(NORM_BUILD)/stamps/norm_route"
norm-gds: norm-finish
	$(NORM_STAGE) norm_gds $(NORM_BUILD)/final/nitre_ldpc.gds "$(NORM_BUILD)/stamps/norm_finish scripts/merge_gds.py" -- \
	  $(PYTHON_EXE) scripts/merge_gds.py $(NORM_BUILD)/final/nitre_ldpc.def $(NORM_BUILD)/final/nitre_ldpc.gds

.PHONY: norm-layout-stage
norm-layout-stage:
	FLOW_SDC=constraints/func.sdc FLOW_KIT=$(KIT_DIR) \
	$(NORM_STAGE) norm_$(NORM_STEP) $(NORM_OUT) "$(NORM_INPUTS) eco/norm/$(NORM_STEP).tcl $(NORM_COMMON) constraints/func.sdc" -- \
	  $(NORM_ENV) $(PNR) eco/norm/$(NORM_STEP).tcl

norm-eco: norm-gds

# hand-off views of the ECO database, by the rules of views/views.mk (committed under views/grade-eco)
NORM_VIEWS = $(MAKE) LEVEL=nitre_ldpc_1200 VIEWS_BUILD=$(NORM_BUILD)/views VIEWS_DATABASES=grade-eco \
  VIEWS_FROM_grade-eco=$(NORM_BUILD)/final VIEWS_TEST_DATABASE=grade-eco
.PHONY: norm-views norm-views-sdc-check norm-views-copy
norm-views: norm-gds
	$(NORM_VIEWS) views-grade-eco
norm-views-sdc-check: norm-views
	$(NORM_VIEWS) views-sdc-check-grade-eco
norm-views-copy: norm-views
	$(NORM_VIEWS) views-copy-grade-eco

# timing of the ECO database in both modes at SS and FF, and the endpoints that the patch
# changes, before and after, at SS (setup) and FF (hold)
NORM_FINAL = $(NORM_BUILD)/final/nitre_ldpc
.PHONY: norm-reports norm-endpoints
norm-reports: norm-finish
	$(MAKE) LEVEL=nitre_ldpc_1200 eco-reports-level ECO_BUILD=$(NORM_BUILD) ECO_START=build/grade/flow/final

.PHONY: eco-reports-level
eco-reports-level:
	$(call eco_timing,$(ECO_BUILD)/final,$(ECO_BUILD)/stamps/norm_finish)

norm-endpoints: norm-finish
	mkdir -p $(NORM_BUILD)/reports
	for corner in SS FF; do \
	  for database in build/grade/flow/final $(NORM_BUILD)/final; do \
	    name=$$(test $$database = build/grade/flow/final && echo grade || echo eco); \
	    env $$(python3 scripts/level_settings.py signoff/nitre_ldpc_1200.toml) FLOW_BUILD=build/grade/flow FLOW_KIT=$(KIT_DIR) \
	      FLOW_SETTINGS=flow/levels/nitre_ldpc_1200.tcl FLOW_SDC=constraints/func.sdc CHECK_CORNER=$$corner \
	      CHECK_DB=$$database/nitre_ldpc.odb CHECK_SPEF=$$database/nitre_ldpc.spef \
	      CHECK_REPORT=$(NORM_BUILD)/reports/endpoints_$${name}_$$corner.rpt \
	      $(PNR) scripts/message_slack.tcl > $(NORM_BUILD)/reports/endpoints_$${name}_$$corner.log 2>&1 || exit 1; \
	    grep "^# " $(NORM_BUILD)/reports/endpoints_$${name}_$$corner.rpt | sed "s|^# |$$name |"; \
	  done; \
	done

# The ECO's own checks: the change report against the grade's final database (8% of its
# cells, 240 um2 of net added area), banned cells, floorplan and utilization, scan shift through
# every chain, SRAM clocks, SLVT share, feed points, the patched RTL's four-state reset and the
# equivalence of the ECO netlist with the patched RTL.
NORM_CHECKS_BUILD = $(NORM_BUILD)/checks
NORM_ECO_CHECKS = $(MAKE) LEVEL=nitre_ldpc_1200 ECO_FINAL=$(NORM_FINAL) FROZEN_FINAL=build/grade/flow/final/nitre_ldpc \
  ECO_SCAN_CHAINS=$(NORM_BUILD)/scan_chains.txt ECO_SCAN_KEPT=build/grade/flow/scan_kept.txt \
  ECO_CHECKS_BUILD=$(NORM_CHECKS_BUILD) ECO_LIMIT=8 ECO_REPLACED=$(NORM_CHECKS_BUILD)/no_replacements.txt \
  ECO_CHANGE_REPORT=$(NORM_BUILD)/change_report.txt ECO_CHANGE_ARGS="--patch $(NORM_PATCH)/patch.txt --area-limit 240"
NORM_LAYOUT_CHECKS = norm-banned norm-floorplan norm-scan-shift norm-clock-report norm-slvt-share
.PHONY: norm-checks norm-changes norm-four-state norm-equivalence norm-feed-points $(NORM_LAYOUT_CHECKS)
norm-checks: norm-changes norm-changes-test norm-port-bench norm-reset-entry-bench norm-four-state norm-feed-points norm-equivalence norm-lef-pins norm-lef-pins-test \
  norm-past-tables norm-past-tables-test \
  $(NORM_LAYOUT_CHECKS)

$(NORM_LAYOUT_CHECKS): norm-%: norm-finish
	$(NORM_ECO_CHECKS) eco-$*

norm-changes: norm-finish kit
	mkdir -p $(NORM_CHECKS_BUILD)
	: > $(NORM_CHECKS_BUILD)/no_replacements.txt
	$(NORM_ECO_CHECKS) eco-changes

norm-four-state: norm-src
	DESIGN_JSON=$(NORM_JSON) tools/four_state_reset.sh

norm-feed-points: norm-finish
	$(PYTHON_EXE) scripts/feed_points.py $(NORM_FINAL).def --clear-keep-out --check signoff/nitre_ldpc_1200.level.toml

norm-equivalence: norm-finish
	$(EQUIVALENCE) $(NORM_FINAL).v $(NORM_SYNTH)/stages $(NORM_BUILD)/equivalence $(NORM_RTL)

# Sign-off of the ECO database and its own checks, each part alone and every part run even where
# another fails (make signoff runs it as its last part, make release its release run).
NORM_SIGNOFF_CONFIG = signoff/nitre_ldpc_1200-eco.toml
.PHONY: signoff-grade-eco norm-signoff-parts norm-inputs norm-signoff release-grade-eco
signoff-grade-eco:
	$(MAKE) -k norm-signoff-parts

norm-signoff-parts: norm-signoff norm-checks norm-views-sdc-check
.NOTPARALLEL: norm-signoff-parts

# the change report is a check (norm-checks), not an input: sign-off runs where it fails
norm-inputs: norm-views

norm-signoff: norm-inputs
	signoff run $(NORM_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/nitre_ldpc_1200-eco $(SIGNOFF_ARGS)

release-grade-eco: norm-inputs
	signoff run $(NORM_SIGNOFF_CONFIG) --release --out $(SIGNOFF_RELEASE_OUT)/nitre_ldpc_1200-eco

# CI: the patched RTL's design, bench, coverage and mutants, its four-state reset, and its
# synthesis proved equal to it; nothing here needs a routed database
.PHONY: ci-grade-eco norm-synth-equivalence
ci-grade-eco: kit norm-src
	signoff run $(NORM_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench-1200-eco
	$(MAKE) norm-port-bench
	$(MAKE) norm-reset-entry-bench
	$(MAKE) norm-four-state
	$(MAKE) norm-synth-equivalence

norm-synth-equivalence: norm-synth
	$(EQUIVALENCE) $(NORM_SYNTH)/nitre_ldpc_flat.v $(NORM_SYNTH)/stages $(NORM_BUILD)/equivalence_synth $(NORM_RTL)

# the ECO's abstract must have the grade's outline and pins; the check must fail on the 1.0 ECO's
.PHONY: norm-lef-pins norm-lef-pins-test
norm-lef-pins: norm-views
	python3 scripts/compare_lef_pins.py views/grade/nitre_ldpc.lef $(NORM_BUILD)/views/grade-eco/nitre_ldpc.lef

norm-lef-pins-test:
	! python3 scripts/compare_lef_pins.py views/grade/nitre_ldpc.lef views/eco/nitre_ldpc.lef > $(NORM_BUILD)/lef_pins_test.log
	grep "^FAIL size" $(NORM_BUILD)/lef_pins_test.log

# the change report must fail where the net added area passes a smaller limit (100 um2)
.PHONY: norm-changes-test
norm-changes-test: norm-finish kit
	mkdir -p $(NORM_CHECKS_BUILD)
	: > $(NORM_CHECKS_BUILD)/no_replacements.txt
	! python3 scripts/eco_changes.py build/grade/flow/final/nitre_ldpc.def $(NORM_FINAL).def $(NORM_CHECKS_BUILD)/no_replacements.txt \
	  $(KIT_DIR)/dont_use.txt $(NORM_CHECKS_BUILD)/area_test_report.txt --limit 100 --patch $(NORM_PATCH)/patch.txt \
	  --area-limit 100 > $(NORM_CHECKS_BUILD)/area_test.log 2>&1
	grep "^FAIL net added standard-cell area .* over the 100 um2 limit" $(NORM_CHECKS_BUILD)/area_test.log

# Sign-off's bench holds twelve runs at most, and the ECO's description has twelve, so the runs of
# the port faults (table_copy, reset_flags, soft_pages) run on the patched RTL and bench here.
NORM_PORT_RUNS = "+test=table_copy +seed=13" "+test=reset_flags +seed=14" "+test=soft_pages +seed=15"
.PHONY: norm-port-bench
norm-port-bench: norm-src
	DESIGN_JSON=$(NORM_JSON) RTL_DIR=. tests/bench.sh norm_ports $(NORM_PORT_RUNS)

# the decoder-reset pairs of make reset-entry-bench on the patched RTL and bench
.PHONY: norm-reset-entry-bench
norm-reset-entry-bench: norm-src
	DESIGN_JSON=$(NORM_JSON) RTL_DIR=. tests/bench.sh reset_entry_norm "+test=reset_entry +seed=18"

# The patched sequencer spells out the read-descriptor entries past the schedule's end as the
# grade's netlist computes them (eco/norm/past_tables.py); they must still equal that netlist's,
# and the check must fail when one entry differs.
NORM_PAST_SEQUENCER = $(NORM_SRC)/rtl/nitre_layer_sequencer.sv
.PHONY: norm-past-tables norm-past-tables-test
norm-past-tables: norm-src gds-1200
	python3 eco/norm/past_tables.py build/grade/flow/final/nitre_ldpc.v rtl/nitre_code_pkg.sv $(NORM_PAST_SEQUENCER)

norm-past-tables-test: norm-src gds-1200
	mkdir -p $(NORM_CHECKS_BUILD)
	perl -0pe 's/(READ_COLUMN_PAST = \{\s*8.d)(\d+)/$$1.(($$2 + 1) % 256)/e' $(NORM_PAST_SEQUENCER) > $(NORM_CHECKS_BUILD)/past_tables_test.sv
	! python3 eco/norm/past_tables.py build/grade/flow/final/nitre_ldpc.v rtl/nitre_code_pkg.sv $(NORM_CHECKS_BUILD)/past_tables_test.sv \
	  > $(NORM_CHECKS_BUILD)/past_tables_test.log
	grep "^FAIL READ_COLUMN_PAST entry 1023: patched sequencer" $(NORM_CHECKS_BUILD)/past_tables_test.log
