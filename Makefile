# A level other than 1.0 GHz names its settings file, which sets its build folder, thread count,
# kit, design description, sign-off configuration and flow settings (make LEVEL=nitre_ldpc_1200 X,
# or make X-1200).
LEVEL ?=
ifneq ($(LEVEL),)
include flow/levels/$(LEVEL).mk
endif

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
DESIGN_JSON ?= design.json
KIT_DIR ?= build/kit
SIGNOFF_CONFIG ?= signoff/nitre_ldpc.toml
FLOW_KIT ?=
export FLOW_BUILD FLOW_THREADS FLOW_KIT
# the level's own flow settings (Tcl), read after flow/settings.tcl; none for the 1.0 GHz level
FLOW_SETTINGS ?=
ifneq ($(FLOW_SETTINGS),)
export FLOW_SETTINGS
endif

include tools/tools.mk

# The level's constraint settings (both clocks' functional periods and the crossing limit, in ps),
# which constraints/func.sdc and shift.sdc read, from the modes of the level's sign-off
# configuration, so that the flow and the sign-off time the same constraints.
LEVEL_SETTINGS := $(shell python3 scripts/level_settings.py $(SIGNOFF_CONFIG))
ifeq ($(LEVEL_SETTINGS),)
$(error the level's settings could not be read from $(SIGNOFF_CONFIG))
endif
$(foreach setting,$(LEVEL_SETTINGS),$(eval export $(setting)))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
STAGE = flow/stage.sh
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(FLOW_SETTINGS)
STAMPS = $(FLOW_BUILD)/stamps
NETLIST = $(FLOW_BUILD)/synth/nitre_ldpc.v

# the 1,200 MHz grade's targets: make synth-1200 ... gds-1200 signoff-1200 and the rest
%-1200:
	$(MAKE) LEVEL=nitre_ldpc_1200 $*

.PHONY: help
help:
	@echo "flow: synth floorplan pdn swap gplace place cts grt route finish gds reports kit kit-reports picture picture-route"
	@echo "eco: kit eco eco-swap eco-trial eco-checks eco-checks-test eco-equivalence-test"
	@echo "views: views views-check views-sdc-check"
	@echo "levels: any target with the suffix -1200 (make gds-1200), signoff-1200 level-signoff level-checks level-checks-test ci-grade"
	@echo "checks: ci-flow reset-entry-bench constraints-check constraints-check-test flow-checks equivalence equivalence-final equivalence-final-test early check-floorplan check-floorplan-test process-check rebuild-check"
	@echo "sign-off: signoff signoff-checks check-final scan-shift scan-shift-test clock-report clock-report-test slvt-share slvt-share-test feed-points feed-points-test picture-units hold-buffers hold-buffers-test hold-error"

# flow stages; each reruns only when the contents of its inputs change

.PHONY: synth floorplan pdn swap gplace place

synth: $(if $(FLOW_KIT),kit)
	$(STAGE) synth $(NETLIST) "$(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(if $(FLOW_KIT),$(FLOW_KIT)/dont_use.txt)" -- \
	  $(SYNTHESIZE) $(FLOW_BUILD)/synth constraints/func.sdc $(RTL_FILES)

floorplan: synth
	FLOW_NETLIST=$(NETLIST) FLOW_SDC=constraints/func.sdc \
	$(STAGE) floorplan $(FLOW_BUILD)/floorplan.odb "$(STAMPS)/synth flow/floorplan.tcl $(FLOW_COMMON) constraints/func.sdc" -- \
	  $(PNR) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn $(FLOW_BUILD)/pdn.odb "$(STAMPS)/floorplan flow/pdn.tcl $(FLOW_COMMON)" -- \
	  $(PNR) flow/pdn.tcl

swap: pdn
	$(STAGE) swap $(FLOW_BUILD)/swap.odb "$(STAMPS)/pdn flow/swap.tcl flow/scan.tcl $(FLOW_COMMON)" -- \
	  $(PNR) flow/swap.tcl

gplace: swap
	FLOW_STEP=global FLOW_SDC=constraints/func.sdc \
	$(STAGE) gplace $(FLOW_BUILD)/gplace.odb "$(STAMPS)/swap flow/place.tcl flow/scan.tcl $(FLOW_COMMON) constraints/func.sdc" -- \
	  $(PNR) flow/place.tcl

place: gplace
	FLOW_STEP=detail FLOW_SDC=constraints/func.sdc \
	$(STAGE) place $(FLOW_BUILD)/place.odb "$(STAMPS)/gplace flow/place.tcl $(FLOW_COMMON) constraints/func.sdc" -- \
	  $(PNR) flow/place.tcl

# clock tree, routing and GDS

.PHONY: cts grt route finish gds

FINAL = $(FLOW_BUILD)/final/nitre_ldpc
PYTHON_EXE ?= python3

cts: place
	FLOW_SDC=constraints/func.sdc \
	$(STAGE) cts $(FLOW_BUILD)/cts.odb "$(STAMPS)/place flow/cts.tcl flow/sram_clock.tcl flow/scan.tcl $(FLOW_COMMON) constraints/func.sdc" -- \
	  $(PNR) flow/cts.tcl

grt: cts
	FLOW_STEP=global FLOW_SDC=constraints/func.sdc \
	$(STAGE) grt $(FLOW_BUILD)/grt.odb "$(STAMPS)/cts flow/route.tcl flow/sram_clock.tcl $(FLOW_COMMON) constraints/func.sdc" -- \
	  $(PNR) flow/route.tcl

route: grt
	FLOW_STEP=detail FLOW_SDC=constraints/func.sdc \
	$(STAGE) route $(FLOW_BUILD)/route.odb "$(STAMPS)/grt flow/route.tcl flow/sram_clock.tcl $(FLOW_COMMON) $(wildcard $(FLOW_HOOKS)/detail_route_*.tcl)" -- \
	  $(PNR) flow/route.tcl

finish: route
	FLOW_SDC=constraints/func.sdc \
	$(STAGE) finish $(FINAL).def "$(STAMPS)/route flow/finish.tcl $(FLOW_COMMON) constraints/func.sdc" -- \
	  $(PNR) flow/finish.tcl

gds: finish
	$(STAGE) gds $(FINAL).gds "$(STAMPS)/finish scripts/merge_gds.py" -- \
	  $(PYTHON_EXE) scripts/merge_gds.py $(FINAL).def $(FINAL).gds

# timing of the placed design in both modes, and with the updated kit

.PHONY: reports kit kit-reports

reports: place
	for mode in func shift; do \
	  FLOW_STAGE=place FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc \
	  $(STAGE) report_place_$$mode $(FLOW_BUILD)/reports/place_$${mode}$(if $(FLOW_KIT),_kit).summary \
	    "$(STAMPS)/place flow/report.tcl $(FLOW_COMMON) constraints/$$mode.sdc" -- $(PNR) flow/report.tcl || exit 1; \
	done

kit:
	$(STAGE) kit $(KIT_DIR)/dont_use.txt "eco/kit_update.py" -- python3 eco/kit_update.py $(KIT_DIR)

kit-reports: place kit
	FLOW_STAGE=place FLOW_MODE=func FLOW_SDC=constraints/func.sdc FLOW_KIT=$(KIT_DIR) \
	$(STAGE) report_place_func_kit $(FLOW_BUILD)/reports/place_func_kit.summary \
	  "$(STAMPS)/place $(STAMPS)/kit flow/report.tcl $(FLOW_COMMON) constraints/func.sdc" -- $(PNR) flow/report.tcl

# checks that CI runs on the flow through global placement

.PHONY: ci ci-flow flow-checks equivalence early check-floorplan check-floorplan-test

ci: model-check bench-check bench-check-1200 reset-entry-bench probe-check four-state four-state-1200 process-check ci-flow ci-grade ci-grade-eco

# the 1,200 MHz grade's placement: its early sign-off, and the floorplan and scan check
.PHONY: ci-grade
ci-grade:
	$(MAKE) early-1200
	$(MAKE) check-floorplan-1200

# model, testbench and four-state checks

SIGNOFF_OUT ?= build/signoff

.PHONY: model-check bench-check bench-check-1200 probe-check four-state four-state-1200

model-check:
	python3 model/test_model.py
	python3 model/gen_code.py --check

bench-check:
	signoff run signoff/nitre_ldpc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench

# The same bench at the periods of the 1,200 MHz grade, from the grade's own design description.
# The grade's corners name the updated kit's extraction rules, which every run of its
# configuration must find.
bench-check-1200: kit
	signoff run signoff/nitre_ldpc_1200.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-1200

# the bench with its probes inside the design, and each probe seen to fail on its fault
probe-check:
	tests/probes.sh

four-state:
	tools/four_state_reset.sh

# the same check at the periods of the 1,200 MHz grade's design description
four-state-1200:
	DESIGN_JSON=designs/nitre_ldpc_1200.json tools/four_state_reset.sh

# pairs of decoder resets on an idle block, at the periods of both design descriptions
.PHONY: reset-entry-bench
reset-entry-bench:
	DESIGN_JSON=design.json tests/bench.sh reset_entry "+test=reset_entry +seed=16"
	DESIGN_JSON=designs/nitre_ldpc_1200.json tests/bench.sh reset_entry_1200 "+test=reset_entry +seed=17"

ci-flow: gplace
	$(MAKE) constraints-check
	$(MAKE) constraints-check-test
	$(MAKE) flow-checks
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-test

# The constraints of each level as the timer holds them, every variable and bound evaluated, written
# from the synthesized netlist with the level's settings, must equal tests/cases/constraints/.
# The 1.0 GHz files there were written from the constraints of release 1.0, which gave every
# period and bound as a number, so the check holds the 1.0 level to them.
.PHONY: constraints-check constraints-check-test
CONSTRAINT_LEVELS = nitre_ldpc nitre_ldpc_1200
CONSTRAINTS_DIR = $(FLOW_BUILD)/constraints
constraints-check: synth
	mkdir -p $(CONSTRAINTS_DIR)
	status=0; \
	for level in $(CONSTRAINT_LEVELS); do \
	  settings=$$(python3 scripts/level_settings.py signoff/$$level.toml) || exit 1; \
	  for mode in func shift; do \
	    written=$(CONSTRAINTS_DIR)/$${level}_$$mode.sdc; \
	    if ! env $$settings CHECK_NETLIST=$(NETLIST) CHECK_SDC=constraints/$$mode.sdc CHECK_OUT=$$written \
	        sta -no_splash -exit scripts/write_constraints.tcl > $(CONSTRAINTS_DIR)/$${level}_$$mode.log 2>&1 \
	        || [ ! -s $$written ]; then \
	      echo "FAIL  $$level $$mode: the timer did not write the constraints ($(CONSTRAINTS_DIR)/$${level}_$$mode.log)"; status=1; \
	    elif cmp -s tests/cases/constraints/$${level}_$$mode.sdc $$written; then \
	      echo "pass  $$level $$mode ($$settings)"; \
	    else \
	      echo "FAIL  $$level $$mode differs from tests/cases/constraints/$${level}_$$mode.sdc:"; \
	      diff tests/cases/constraints/$${level}_$$mode.sdc $$written | head -8; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# A crossing limit of 900 ps at 1.0 GHz must change two bounds, and constraints without settings
# must stop the timer.
constraints-check-test: synth
	mkdir -p $(CONSTRAINTS_DIR)/test
	env DEC_PERIOD_PS=1000 FAB_PERIOD_PS=1250 CROSSING_LIMIT_PS=900 CHECK_NETLIST=$(NETLIST) CHECK_SDC=constraints/func.sdc \
	  CHECK_OUT=$(CONSTRAINTS_DIR)/test/limit_900.sdc sta -no_splash -exit scripts/write_constraints.tcl > $(CONSTRAINTS_DIR)/test/limit_900.log 2>&1
	test $$(diff tests/cases/constraints/nitre_ldpc_func.sdc $(CONSTRAINTS_DIR)/test/limit_900.sdc | grep -c '^> .* 900\.000') -eq 2
	rm -f $(CONSTRAINTS_DIR)/test/unset.sdc
	env -u DEC_PERIOD_PS -u FAB_PERIOD_PS -u CROSSING_LIMIT_PS CHECK_NETLIST=$(NETLIST) CHECK_SDC=constraints/func.sdc \
	  CHECK_OUT=$(CONSTRAINTS_DIR)/test/unset.sdc sta -no_splash -exit scripts/write_constraints.tcl > $(CONSTRAINTS_DIR)/test/unset.log 2>&1; true
	grep "constraints: DEC_PERIOD_PS is not set" $(CONSTRAINTS_DIR)/test/unset.log
	test ! -s $(CONSTRAINTS_DIR)/test/unset.sdc || ! grep -q create_clock $(CONSTRAINTS_DIR)/test/unset.sdc

flow-checks: gplace
	for mode in func shift; do \
	  FLOW_STAGE=gplace FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc $(PNR) flow/checks.tcl || exit 1; \
	done

equivalence: gplace
	$(EQUIVALENCE) $(FLOW_BUILD)/gplace.v $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence $(RTL_FILES)

# Both final netlists against the RTL, by the same job as equivalence: every output and macro input
# from reset, with registers free. It stands beside sign-off's rtl check, which leaves some points
# of the finish pass's column counters to random cycles.
.PHONY: equivalence-final equivalence-final-test
equivalence-final: finish eco-finish
	$(EQUIVALENCE) $(FINAL).v $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence_final $(RTL_FILES)
	$(EQUIVALENCE) $(ECO_DB).v $(FLOW_BUILD)/synth/stages $(ECO_DIR)/equivalence_rtl $(RTL_FILES)

# The job must end with the exit code of a difference on a copy of the frozen final netlist whose
# output buffer of m_axis_tvalid became an inverter. (A NAND2 turned NOR deep inside ran out of its
# 600 s budget with exit 2, no answer, which is no pass either.)
equivalence-final-test: finish
	mkdir -p $(FLOW_BUILD)/equivalence_final_test
	awk '{line[NR] = $$0} END {for (i = 1; i <= NR; i++) {if (!done && index(line[i + 1], ".Y(m_axis_tvalid));")) \
	  {sub(/^ *[A-Za-z0-9_]+ /, " INVx1_ASAP7_75t_R ", line[i]); done = 1} print line[i]}}' \
	  $(FINAL).v > $(FLOW_BUILD)/equivalence_final_test/broken.v
	test $$(diff $(FINAL).v $(FLOW_BUILD)/equivalence_final_test/broken.v | grep -c '^> .*INVx1_ASAP7_75t_R') -eq 1
	status=0; $(EQUIVALENCE) $(FLOW_BUILD)/equivalence_final_test/broken.v $(FLOW_BUILD)/synth/stages \
	  $(FLOW_BUILD)/equivalence_final_test/work $(RTL_FILES) > $(FLOW_BUILD)/equivalence_final_test/run.log 2>&1 || status=$$?; \
	  echo "exit $$status"; test $$status -eq 1

early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/gplace.def

CHECK_STAGE ?= gplace
check-floorplan: $(CHECK_STAGE)
	CHECK_DEF=$(FLOW_BUILD)/$(CHECK_STAGE).def CHECK_KEPT=$(FLOW_BUILD)/scan_kept.txt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# the check must report each fault of the damaged copy
check-floorplan-test: gplace
	mkdir -p $(FLOW_BUILD)/logs
	CHECK_DEF=$(FLOW_BUILD)/gplace.def CHECK_KEPT=$(FLOW_BUILD)/scan_kept.txt CHECK_CHANGES=tests/cases/floorplan/bad_layout.tcl \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_test.log 2>&1; \
	  echo "exit $$?" >> $(FLOW_BUILD)/logs/check_floorplan_test.log
	grep -q "^exit 1$$" $(FLOW_BUILD)/logs/check_floorplan_test.log
	grep "^FAIL.*u_app_bank0.*turned R180" $(FLOW_BUILD)/logs/check_floorplan_test.log
	grep "^FAIL.*lies in the keep-out" $(FLOW_BUILD)/logs/check_floorplan_test.log
	grep "^FAIL pin m_axis_tvalid" $(FLOW_BUILD)/logs/check_floorplan_test.log
	grep "^FAIL chain 3 does not reach" $(FLOW_BUILD)/logs/check_floorplan_test.log

# sign-off of the routed block and the checks that it does not make

.PHONY: signoff signoff-checks check-final scan-shift scan-shift-test clock-report clock-report-test feed-points feed-points-test

SIGNOFF_RUN ?= $(SIGNOFF_OUT)/nitre_ldpc

SIGNOFF_ECO_CONFIG ?= signoff/nitre_ldpc-eco.toml
SIGNOFF_ECO_RUN ?= $(SIGNOFF_OUT)/nitre_ldpc-eco

# both databases, the frozen one and the kit-update ECO on it, each with its own configuration
# The change report and the hand-off views come first: each configuration holds the committed LEF
# and Liberty to the ones just built. Every part runs even where another fails (make -k), and each
# sign-off run is alone. No recipe line here runs anything but make, so make -n runs nothing.
.PHONY: signoff-parts signoff-inputs signoff-frozen signoff-eco
signoff: gds eco
	$(MAKE) -k signoff-parts

signoff-parts: signoff-frozen signoff-eco signoff-checks eco-checks signoff-grade signoff-grade-eco
# one part at a time, also under -j: two sign-off runs side by side exhaust the memory
.NOTPARALLEL: signoff-parts release-parts

signoff-inputs: eco-changes views

signoff-frozen: signoff-inputs
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_RUN) $(SIGNOFF_ARGS)

signoff-eco: signoff-inputs
	signoff run $(SIGNOFF_ECO_CONFIG) --out $(SIGNOFF_ECO_RUN) $(SIGNOFF_ARGS)

# Release: the release bars on both configurations, each in a run of its own, on the databases and
# views that make signoff built (sign-off refuses --record with --release, so the figures are
# recorded by make signoff SIGNOFF_ARGS=--record first and committed).
.PHONY: release-parts release-frozen release-eco
SIGNOFF_RELEASE_OUT ?= $(SIGNOFF_OUT)/release
release: gds eco
	$(MAKE) -k release-parts

release-parts: release-frozen release-eco release-grade release-grade-eco

release-frozen: signoff-inputs
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_RELEASE_OUT)/nitre_ldpc

release-eco: signoff-inputs
	signoff run $(SIGNOFF_ECO_CONFIG) --release --out $(SIGNOFF_RELEASE_OUT)/nitre_ldpc-eco

# A dry run of make signoff and make release runs nothing (tests/dry_run.sh, which also fails on
# the shape of release 1.0's recipe), the build and report comparisons find each fault of their
# tests, and the grade's design description differs from the 1.0 level's only in dec_clk.
.PHONY: process-check rebuild-check
process-check:
	tests/dry_run.sh
	MAKEFILE_DIR=tests/cases/makefile_1_0 tests/dry_run.sh release > $(dir $(FLOW_BUILD))dry_run_test.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL make -n release ran .* programs that reading the Makefiles does not" $(dir $(FLOW_BUILD))dry_run_test.log
	tests/compare_builds_test.sh
	tests/compare_reports_test.sh
	tests/check_descriptions_test.sh

# This build's databases against those of another build folder, such as a release commit's,
# file by file (scripts/compare_builds.py).
rebuild-check:
	@test -n "$(REFERENCE_BUILD)" || { echo "rebuild-check: give REFERENCE_BUILD, the build folder to compare with"; exit 1; }
	python3 scripts/compare_builds.py $(REFERENCE_BUILD) $(dir $(FLOW_BUILD)) --out $(dir $(FLOW_BUILD))rebuild_check.txt

# the project's own checks of the frozen database, and the hand-off SDC and RTL equivalence of both
signoff-checks: four-state reset-entry-bench check-final scan-shift clock-report slvt-share feed-points views-sdc-check equivalence-final

# the [power] sources must be the M9 straps under the bumps of this grid and outline
feed-points: finish
	$(PYTHON_EXE) scripts/feed_points.py $(FINAL).def $(FEED_ARGS) --check $(FEED_CONFIG)

# the check must fail on the grid of a layout whose mesh pitch differs
feed-points-test: finish
	mkdir -p $(FLOW_BUILD)/logs
	awk '/^SPECIALNETS/{on=1} on && / M9 [0-9]+ \+ SHAPE STRIPE/{n++; if (n % 2) next} {print}' $(FINAL).def > $(FLOW_BUILD)/logs/feed_points_test.def
	! $(PYTHON_EXE) scripts/feed_points.py $(FLOW_BUILD)/logs/feed_points_test.def $(FEED_ARGS) --check $(FEED_CONFIG) > $(FLOW_BUILD)/logs/feed_points_test.log 2>&1
	grep "^FAIL VDD feed points differ" $(FLOW_BUILD)/logs/feed_points_test.log
ifneq ($(filter --clear-keep-out,$(FEED_ARGS)),)
	@# and, where the level keeps its bumps off the keep-out, on the points of the plain grid
	{ echo "[power]"; $(PYTHON_EXE) scripts/feed_points.py $(FINAL).def; } > $(FLOW_BUILD)/logs/feed_points_plain.toml
	! $(PYTHON_EXE) scripts/feed_points.py $(FINAL).def $(FEED_ARGS) --check $(FLOW_BUILD)/logs/feed_points_plain.toml > $(FLOW_BUILD)/logs/feed_points_keep_out_test.log 2>&1
	grep "^FAIL VDD feed points over the keep-out" $(FLOW_BUILD)/logs/feed_points_keep_out_test.log
endif

check-final: finish
	CHECK_DEF=$(FINAL).def CHECK_KEPT=$(FLOW_BUILD)/scan_kept.txt CHECK_ROUTED=1 \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

scan-shift: finish
	tools/scan_shift.sh $(FINAL).v $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_shift

# the shift must fail on a netlist whose first two chains trade their first scan inputs
scan-shift-test: finish
	mkdir -p $(FLOW_BUILD)/scan_shift_swapped
	python3 scripts/swap_chain_links.py $(FLOW_BUILD)/scan_chains.txt $(FINAL).v $(FLOW_BUILD)/scan_shift_swapped/nitre_ldpc.v
	! tools/scan_shift.sh $(FLOW_BUILD)/scan_shift_swapped/nitre_ldpc.v $(FLOW_BUILD)/scan_chains.txt \
	  $(FLOW_BUILD)/scan_shift_swapped > $(FLOW_BUILD)/scan_shift_swapped/result.log 2>&1
	grep "^FAIL chain 0" $(FLOW_BUILD)/scan_shift_swapped/result.log
	grep "^FAIL chain 1" $(FLOW_BUILD)/scan_shift_swapped/result.log

# A level's sign-off run and then its own checks and the check of its hand-off SDC, each part alone
# and every part run even where another fails (make signoff-1200; SIGNOFF_ARGS=--record records
# the figures). make signoff runs the grade's as its last part, and make release its release run.
.PHONY: signoff-1200 signoff-grade release-grade level-signoff level-signoff-parts level-release
signoff-1200 signoff-grade:
	$(MAKE) -k LEVEL=nitre_ldpc_1200 level-signoff-parts

release-grade:
	$(MAKE) LEVEL=nitre_ldpc_1200 level-release

level-signoff-parts: level-signoff level-checks views-sdc-check
.NOTPARALLEL: level-signoff-parts

level-signoff: gds views
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_RUN) $(SIGNOFF_ARGS)

level-release: gds views
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_RELEASE_OUT)/$(notdir $(SIGNOFF_RUN))

# The project's own checks of a level's database (make level-checks-1200), and each check seen to
# fail on a bad input (make level-checks-test-1200). The 1.0 GHz databases have theirs in make
# signoff.
.PHONY: level-checks level-checks-test four-state-level banned banned-test equivalence-level clock-report-skew-test
FEED_CONFIG ?= signoff/nitre_ldpc.level.toml
level-checks: four-state-level check-final slvt-share scan-shift clock-report feed-points banned equivalence-level hold-buffers hold-error
level-checks-test: check-floorplan-test check-utilization-test scan-shift-test slvt-share-test feed-points-test clock-report-test \
  clock-report-skew-test banned-test equivalence-final-test hold-buffers-test hold-error-test

four-state-level:
	DESIGN_JSON=$(DESIGN_JSON) tools/four_state_reset.sh

banned: finish kit
	python3 scripts/eco_banned.py $(KIT_DIR)/dont_use.txt $(FINAL).v $(FINAL).def

# the check must fail on a copy of the final netlist with one cell made a banned full adder
banned-test: finish kit
	mkdir -p $(FLOW_BUILD)/logs
	awk '!done && /^ *NAND2xp5_ASAP7_75t_[RL] /{sub(/NAND2xp5/, "AOI211xp5"); done=1} {print}' $(FINAL).v > $(FLOW_BUILD)/logs/banned_test.v
	! python3 scripts/eco_banned.py $(KIT_DIR)/dont_use.txt $(FLOW_BUILD)/logs/banned_test.v > $(FLOW_BUILD)/logs/banned_test.log 2>&1
	grep "^ECO BANNED FAIL" $(FLOW_BUILD)/logs/banned_test.log

equivalence-level: finish
	$(EQUIVALENCE) $(FINAL).v $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence_final $(RTL_FILES)

# the routed utilization must fail once 3,000 cells are taken out of the final layout
.PHONY: check-utilization-test
check-utilization-test: finish
	mkdir -p $(FLOW_BUILD)/logs
	CHECK_DEF=$(FINAL).def CHECK_KEPT=$(FLOW_BUILD)/scan_kept.txt CHECK_ROUTED=1 CHECK_CHANGES=tests/cases/floorplan/fewer_cells.tcl \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_utilization_test.log 2>&1; \
	  echo "exit $$?" >> $(FLOW_BUILD)/logs/check_utilization_test.log
	grep -q "^exit 1$$" $(FLOW_BUILD)/logs/check_utilization_test.log
	grep "^FAIL routed utilization .* misses the 52 % target" $(FLOW_BUILD)/logs/check_utilization_test.log

# where the level asks for SRAM clock pins within the register arrivals, the report must fail on a
# copy of the final layout whose first SRAM clock buffer became a hold buffer
clock-report-skew-test: finish
	mkdir -p $(FLOW_BUILD)/logs
	sed 's/^\( *- sram_clkbuf_1 \)BUF[A-Za-z0-9]*_ASAP7_75t_\([RL]\)/\1HB4xp67_ASAP7_75t_\2/' $(FINAL).def > $(FLOW_BUILD)/logs/clock_skew_test.def
	test $$(diff $(FINAL).def $(FLOW_BUILD)/logs/clock_skew_test.def | grep -c '^> .*HB4xp67') -eq 1
	! CHECK_DEF=$(FLOW_BUILD)/logs/clock_skew_test.def CHECK_CORNER=SS \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_skew_test.log 2>&1
	grep "^FAIL .*: clock pin at .* ps, outside the register arrivals of dec_clk" $(FLOW_BUILD)/logs/clock_skew_test.log

# hold buffers by the class of their final loads: scan stitch, SRAM data, ports, functional
.PHONY: hold-buffers hold-buffers-test hold-error
HOLD_NETLIST ?= $(FINAL).v
HOLD_REPORT ?= $(FLOW_BUILD)/reports/hold_buffers.rpt

hold-buffers: $(if $(filter $(FINAL).v,$(HOLD_NETLIST)),finish)
	mkdir -p $(dir $(HOLD_REPORT))
	$(PYTHON_EXE) scripts/hold_buffers.py $(HOLD_NETLIST) --out $(HOLD_REPORT)

hold-buffers-test:
	tests/hold_buffers_test.sh

# hold slack on the placement and the global-route estimates against extraction, endpoint by
# endpoint, one estimate and corner a session
HOLD_ERROR_ESTIMATES ?= placement global
HOLD_ERROR_CORNERS ?= FF SS
hold-error: finish
	mkdir -p $(FLOW_BUILD)/reports
	for estimate in $(HOLD_ERROR_ESTIMATES); do \
	  for corner in $(HOLD_ERROR_CORNERS); do \
	    FLOW_SDC=constraints/func.sdc CHECK_CORNER=$$corner CHECK_ESTIMATE=$$estimate \
	    CHECK_REPORT=$(FLOW_BUILD)/reports/hold_error_$${estimate}_$$corner.rpt \
	      $(PNR) scripts/hold_error.tcl || exit 1; \
	  done; \
	done

# the check must fail where the repair after global routing keeps a margin of 5 ps, below the
# SRAM inputs' 99th percentile error
.PHONY: hold-error-test
hold-error-test: finish
	mkdir -p $(FLOW_BUILD)/logs
	FLOW_SDC=constraints/func.sdc CHECK_CORNER=FF CHECK_ESTIMATE=global CHECK_ROUTE_MARGIN=5 \
	  $(PNR) scripts/hold_error.tcl > $(FLOW_BUILD)/logs/hold_error_test.log 2>&1; \
	  echo "exit $$?" >> $(FLOW_BUILD)/logs/hold_error_test.log
	grep -q "^exit 1$$" $(FLOW_BUILD)/logs/hold_error_test.log
	grep "^FAIL SRAM inputs: 99% of the global-route estimates lie up to .* over the 5.0 ps margin" $(FLOW_BUILD)/logs/hold_error_test.log

.PHONY: slvt-share slvt-share-test

SLVT_NETLIST ?= $(FINAL).v
SLVT_TEST_DIR ?= $(FLOW_BUILD)/slvt_share_test

slvt-share: $(if $(filter $(FINAL).v,$(SLVT_NETLIST)),finish)
	python3 scripts/slvt_share.py $(SLVT_NETLIST)

# the share must fail with every RVT cell made SLVT, and on a netlist without cells
slvt-share-test: $(if $(filter $(FINAL).v,$(SLVT_NETLIST)),finish)
	mkdir -p $(SLVT_TEST_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(SLVT_NETLIST) > $(SLVT_TEST_DIR)/all_slvt.v
	! python3 scripts/slvt_share.py $(SLVT_TEST_DIR)/all_slvt.v > $(SLVT_TEST_DIR)/all_slvt.log 2>&1
	grep "^FAIL SLVT on .* over the 28% limit" $(SLVT_TEST_DIR)/all_slvt.log
	printf 'module nitre_ldpc ();\nendmodule\n' > $(SLVT_TEST_DIR)/empty.v
	! python3 scripts/slvt_share.py $(SLVT_TEST_DIR)/empty.v > $(SLVT_TEST_DIR)/empty.log 2>&1
	grep "^FAIL .* holds no standard cells" $(SLVT_TEST_DIR)/empty.log

CLOCK_DEF ?= $(FINAL).def
CLOCK_SPEF ?= $(FINAL).spef
CLOCK_REPORTS ?= $(FLOW_BUILD)/reports

clock-report: $(if $(filter $(FINAL).def,$(CLOCK_DEF)),finish)
	mkdir -p $(CLOCK_REPORTS)
	for corner in SS FF; do \
	  CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) CHECK_CORNER=$$corner CHECK_REPORT=$(CLOCK_REPORTS)/sram_clock_$$corner.rpt \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl || exit 1; \
	done

# the report must fail on the placed design, which has no clock tree, and on a copy of it whose sign
# RAM has lost its clock and whose decided-data RAM has lost its write enable
clock-report-test: place
	mkdir -p $(FLOW_BUILD)/logs
	sed -e 's/ ( u_decoder\.u_core\.u_sign_ram\.u_ram clk )//' -e 's/ ( u_decoder\.u_core\.u_dec_ram\.u_ram we_in )//' \
	  $(FLOW_BUILD)/place.def > $(FLOW_BUILD)/logs/clock_report_test.def
	! CHECK_DEF=$(FLOW_BUILD)/logs/clock_report_test.def CHECK_CORNER=SS \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_test.log 2>&1
	grep "^FAIL dec_clk has no clock tree" $(FLOW_BUILD)/logs/clock_report_test.log
	grep "^FAIL fab_clk has no clock tree" $(FLOW_BUILD)/logs/clock_report_test.log
	grep "^FAIL u_decoder.u_core.u_sign_ram.u_ram: clock pin clk" $(FLOW_BUILD)/logs/clock_report_test.log
	grep "^FAIL u_decoder.u_core.u_dec_ram.u_ram: no constrained path for setup to we_in" $(FLOW_BUILD)/logs/clock_report_test.log

# layout picture

.PHONY: picture picture-route
picture: place
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

picture-route: route
	FLOW_STAGE=route QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

# standard cells by unit, macros by role, keep-out and pin sides, without routing
.PHONY: picture-units
PICTURE_DEF ?= $(FINAL).def
PICTURE_PNG ?= $(FLOW_BUILD)/final/nitre_ldpc_units.png
PICTURE_TITLE ?= nitre_ldpc routed

picture-units: $(if $(filter $(FINAL).def,$(PICTURE_DEF)),finish)
	mkdir -p $(dir $(PICTURE_PNG))
	$(PYTHON_EXE) scripts/picture_units.py $(PICTURE_DEF) $(PICTURE_PNG) --title "$(PICTURE_TITLE)"

# kit-update ECO on the frozen routed database, and its own checks
include eco/eco.mk
include eco/checks.mk

# normalization ECO on the 1,200 MHz grade
include eco/norm/norm.mk

# hand-off views of both databases
include views/views.mk
