VIEWS_BUILD ?= build/views
VIEWS_DATABASES ?= frozen eco
VIEWS_FROM_frozen ?= $(FLOW_BUILD)/final
VIEWS_FROM_eco ?= build/eco/final
VIEWS_CHANGE_REPORT ?= build/eco/change_report.txt
VIEWS_CORNERS = SS TT FF
VIEWS_CHECK_CORNERS = $(VIEWS_CORNERS)
VIEWS_MODES = func shift
VIEWS_SETUP = flow/settings.tcl flow/setup.tcl
VIEWS_LIBRARIES = views/libraries.tcl flow/settings.tcl
VIEWS_HELPER = /opt/signoff/sdc.tcl
VIEWS_TEST_DATABASE ?= frozen
STA = sta -threads $(FLOW_THREADS) -no_splash -exit

.PHONY: views views-check views-lef-check views-lef-check-test views-lib-check-test views-sdc-check views-sdc-check-test

views: $(addprefix views-,$(VIEWS_DATABASES))

views-check: views-lef-check views-lef-check-test views-lib-check-test views-sdc-check views-sdc-check-test

views-lef-check: $(addprefix views-lef-check-,$(VIEWS_DATABASES))

views-sdc-check: $(addprefix views-sdc-check-,$(VIEWS_DATABASES))

# Each database gets the same rules. A stage keeps its stamp and log in the database's own build
# folder, so that nothing is written under the flow's.
define views_rules
VIEWS_DIR_$(1) = $(VIEWS_BUILD)/$(1)
VIEWS_STAGE_$(1) = FLOW_BUILD=$$(VIEWS_DIR_$(1)) $(STAGE)
VIEWS_DB_$(1) = $$(VIEWS_FROM_$(1))/nitre_ldpc.odb
VIEWS_SPEF_$(1) = $$(VIEWS_FROM_$(1))/nitre_ldpc.spef
VIEWS_NETLIST_$(1) = $$(VIEWS_FROM_$(1))/nitre_ldpc.v

.PHONY: views-$(1) views-$(1)-inputs views-$(1)-copies views-$(1)-sdc views-$(1)-lef views-$(1)-lib
.PHONY: views-lef-check-$(1) views-sdc-slacks-$(1) views-sdc-check-$(1) views-copy-$(1)

views-$(1): views-$(1)-copies views-$(1)-sdc views-$(1)-lef views-$(1)-lib

views-$(1)-inputs:
	@for file in $$(addprefix $$(VIEWS_FROM_$(1))/nitre_ldpc.,odb def v spef gds); do \
	  test -s $$$$file || { echo "views-$(1): $$$$file is missing, so the $(1) database has no views yet"; exit 1; }; \
	done

# layout, netlist and parasitics as they are
views-$(1)-copies: views-$(1)-inputs
	mkdir -p $$(VIEWS_DIR_$(1))
	for kind in gds v spef; do \
	  $$(VIEWS_STAGE_$(1)) copy_$$$$kind $$(VIEWS_DIR_$(1))/nitre_ldpc.$$$$kind "$$(VIEWS_FROM_$(1))/nitre_ldpc.$$$$kind" -- \
	    cp $$(VIEWS_FROM_$(1))/nitre_ldpc.$$$$kind $$(VIEWS_DIR_$(1))/nitre_ldpc.$$$$kind || exit 1; \
	done

# Hand-off SDC of each mode at each corner, and the variant that the timing models are written
# from. The port budgets follow the routed clock tree, whose mean arrival differs by corner, so
# each corner's file is written by the sign-off's timer with that corner alone loaded and keeps
# the reference pin that the sign-off helper chose there.
views-$(1)-sdc: views-$(1)-inputs
	mkdir -p $$(VIEWS_DIR_$(1))/sdc
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    VIEWS_NETLIST=$$(VIEWS_NETLIST_$(1)) VIEWS_SPEF=$$(VIEWS_SPEF_$(1)) VIEWS_MODE=$$$$mode VIEWS_CORNER=$$$$corner \
	    VIEWS_OUT=$$(VIEWS_DIR_$(1))/sdc/written_$$$${mode}_$$$$corner.sdc VIEWS_OFFSETS=$$(VIEWS_DIR_$(1))/sdc/offsets_$$$${mode}_$$$$corner.txt \
	    $$(VIEWS_STAGE_$(1)) sdc_$$$${mode}_$$$$corner $$(VIEWS_DIR_$(1))/sdc/offsets_$$$${mode}_$$$$corner.txt \
	      "$$(VIEWS_NETLIST_$(1)) $$(VIEWS_SPEF_$(1)) constraints/$$$$mode.sdc $(VIEWS_HELPER) views/handoff_sdc.tcl $(VIEWS_LIBRARIES)" -- \
	      $(STA) views/handoff_sdc.tcl || exit 1; \
	    python3 views/handoff_sdc.py $$(VIEWS_DIR_$(1))/sdc/written_$$$${mode}_$$$$corner.sdc \
	      $$(VIEWS_DIR_$(1))/sdc/offsets_$$$${mode}_$$$$corner.txt $$$$mode $$$$corner $(1) \
	      $$(VIEWS_DIR_$(1))/nitre_ldpc_$$$${mode}_$$$$corner.sdc $$(VIEWS_DIR_$(1))/sdc/model_$$$${mode}_$$$$corner.sdc || exit 1; \
	  done; \
	done

# abstract, fixed up and checked before it takes the hand-off name
views-$(1)-lef: views-$(1)-inputs
	mkdir -p $$(VIEWS_DIR_$(1))/lef
	VIEWS_DB=$$(VIEWS_DB_$(1)) VIEWS_OUT=$$(VIEWS_DIR_$(1))/lef/written.lef VIEWS_FACTS=$$(VIEWS_DIR_$(1))/lef/facts.txt \
	$$(VIEWS_STAGE_$(1)) abstract $$(VIEWS_DIR_$(1))/lef/written.lef "$$(VIEWS_DB_$(1)) views/abstract.tcl flow/settings.tcl" -- \
	  $(PNR) views/abstract.tcl
	rm -f $$(VIEWS_DIR_$(1))/nitre_ldpc.lef
	python3 views/fix_lef.py $$(VIEWS_DIR_$(1))/lef/written.lef $$(VIEWS_DIR_$(1))/lef/facts.txt $(1) $$(VIEWS_DIR_$(1))/lef/fixed.lef
	python3 views/check_lef.py $$(VIEWS_DIR_$(1))/lef/fixed.lef $$(VIEWS_DIR_$(1))/lef/facts.txt
	cp $$(VIEWS_DIR_$(1))/lef/fixed.lef $$(VIEWS_DIR_$(1))/nitre_ldpc.lef

# one session a corner, from the functional SDC without driving cells
views-$(1)-lib: views-$(1)-sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$$(VIEWS_DB_$(1)) VIEWS_SPEF=$$(VIEWS_SPEF_$(1)) VIEWS_SDC=$$(VIEWS_DIR_$(1))/sdc/model_func_$$$$corner.sdc \
	  VIEWS_CORNER=$$$$corner VIEWS_DATABASE=$(1) VIEWS_OUT=$$(VIEWS_DIR_$(1))/nitre_ldpc_$$$$corner.lib \
	  $$(VIEWS_STAGE_$(1)) lib_$$$$corner $$(VIEWS_DIR_$(1))/nitre_ldpc_$$$$corner.lib \
	    "$$(VIEWS_DB_$(1)) $$(VIEWS_SPEF_$(1)) $$(VIEWS_DIR_$(1))/sdc/model_func_$$$$corner.sdc views/timing_model.tcl $(VIEWS_SETUP)" -- \
	    $(PNR) views/timing_model.tcl || exit 1; \
	done
	python3 views/check_lib.py $$(VIEWS_DIR_$(1))/lef/facts.txt $(addprefix $$(VIEWS_DIR_$(1))/nitre_ldpc_,$(addsuffix .lib,$(VIEWS_CORNERS)))

views-lef-check-$(1): views-$(1)-lef
	python3 views/check_lef.py $$(VIEWS_DIR_$(1))/nitre_ldpc.lef $$(VIEWS_DIR_$(1))/lef/facts.txt

# Port slacks of every port with the project's SDC and with the hand-off SDC, on the hand-off
# netlist and parasitics, in one session each.
views-sdc-slacks-$(1): views-$(1)-copies views-$(1)-sdc
	mkdir -p $$(VIEWS_DIR_$(1))/sdc_check
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CHECK_CORNERS); do \
	    VIEWS_CORNER=$$$$corner VIEWS_NETLIST=$$(VIEWS_DIR_$(1))/nitre_ldpc.v VIEWS_SPEF=$$(VIEWS_DIR_$(1))/nitre_ldpc.spef \
	    VIEWS_SDC=constraints/$$$$mode.sdc VIEWS_OUT=$$(VIEWS_DIR_$(1))/sdc_check/project_$$$${mode}_$$$$corner.txt \
	    $$(VIEWS_STAGE_$(1)) slacks_project_$$$${mode}_$$$$corner $$(VIEWS_DIR_$(1))/sdc_check/project_$$$${mode}_$$$$corner.txt \
	      "$$(VIEWS_DIR_$(1))/nitre_ldpc.v $$(VIEWS_DIR_$(1))/nitre_ldpc.spef constraints/$$$$mode.sdc $(VIEWS_HELPER) views/port_slacks.tcl $(VIEWS_LIBRARIES)" -- \
	      $(STA) views/port_slacks.tcl || exit 1; \
	    VIEWS_CORNER=$$$$corner VIEWS_NETLIST=$$(VIEWS_DIR_$(1))/nitre_ldpc.v VIEWS_SPEF=$$(VIEWS_DIR_$(1))/nitre_ldpc.spef VIEWS_STANDALONE=1 \
	    VIEWS_SDC=$$(VIEWS_DIR_$(1))/nitre_ldpc_$$$${mode}_$$$$corner.sdc VIEWS_OUT=$$(VIEWS_DIR_$(1))/sdc_check/handoff_$$$${mode}_$$$$corner.txt \
	    $$(VIEWS_STAGE_$(1)) slacks_handoff_$$$${mode}_$$$$corner $$(VIEWS_DIR_$(1))/sdc_check/handoff_$$$${mode}_$$$$corner.txt \
	      "$$(VIEWS_DIR_$(1))/nitre_ldpc.v $$(VIEWS_DIR_$(1))/nitre_ldpc.spef $$(VIEWS_DIR_$(1))/nitre_ldpc_$$$${mode}_$$$$corner.sdc views/port_slacks.tcl $(VIEWS_LIBRARIES)" -- \
	      $(STA) views/port_slacks.tcl || exit 1; \
	  done; \
	done

views-sdc-check-$(1): views-sdc-slacks-$(1)
	status=0; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CHECK_CORNERS); do \
	    python3 views/compare_port_slacks.py $$(VIEWS_DIR_$(1))/sdc_check/project_$$$${mode}_$$$$corner.txt \
	      $$(VIEWS_DIR_$(1))/sdc_check/handoff_$$$${mode}_$$$$corner.txt "$(1) $$$$mode $$$$corner" || status=1; \
	  done; \
	done; \
	exit $$$$status

# LEF and Liberty into views/, to be committed from a final database only
views-copy-$(1): views-$(1)-lef views-$(1)-lib
	mkdir -p views/$(1)
	cp $$(VIEWS_DIR_$(1))/nitre_ldpc.lef $(addprefix $$(VIEWS_DIR_$(1))/nitre_ldpc_,$(addsuffix .lib,$(VIEWS_CORNERS))) views/$(1)/
endef

$(foreach database,$(VIEWS_DATABASES),$(eval $(call views_rules,$(database))))

# the ECO's views go out with its change report, which must exist first
.PHONY: views-eco-change-report
views-eco: views-eco-change-report
views-eco-change-report: views-eco-inputs
	@test -s $(VIEWS_CHANGE_REPORT) || { echo "views-eco: $(VIEWS_CHANGE_REPORT) is missing; the ECO's views go out only with its change report"; exit 1; }
	mkdir -p $(VIEWS_BUILD)/eco
	cp $(VIEWS_CHANGE_REPORT) $(VIEWS_BUILD)/eco/change_report.txt

# the check must fail on abstracts that lack a supply pin, a signal pin or the keep-out on one layer,
# and the fix-up must restore a keep-out that the abstract left open
VIEWS_TEST_DIR = $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/lef_test
views-lef-check-test: views-$(VIEWS_TEST_DATABASE)-lef
	mkdir -p $(VIEWS_TEST_DIR)
	for fault in "pin VSS" "pin sr_ready" "obstruction M3"; do \
	  set -- $$fault; \
	  python3 views/damage_lef.py $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc.lef $(VIEWS_TEST_DIR)/$$1_$$2.lef $$1 $$2 || exit 1; \
	  ! python3 views/check_lef.py $(VIEWS_TEST_DIR)/$$1_$$2.lef $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/lef/facts.txt \
	    > $(VIEWS_TEST_DIR)/$$1_$$2.log || exit 1; \
	done
	grep "^FAIL supply pin VSS is missing" $(VIEWS_TEST_DIR)/pin_VSS.log
	grep "^FAIL pin sr_ready is missing" $(VIEWS_TEST_DIR)/pin_sr_ready.log
	grep "^FAIL keep-out on M3 is not obstructed" $(VIEWS_TEST_DIR)/obstruction_M3.log
	python3 views/damage_lef.py $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/lef/written.lef $(VIEWS_TEST_DIR)/written_open_M3.lef obstruction M3
	python3 views/fix_lef.py $(VIEWS_TEST_DIR)/written_open_M3.lef $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/lef/facts.txt test \
	  $(VIEWS_TEST_DIR)/fixed_M3.lef | grep "^fix_lef: keep-out added on M3"
	python3 views/check_lef.py $(VIEWS_TEST_DIR)/fixed_M3.lef $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/lef/facts.txt

# the model check must fail where the fast view carries the slow clock-to-output
VIEWS_LIB_TEST_DIR = $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/lib_test
views-lib-check-test: views-$(VIEWS_TEST_DATABASE)-lib
	mkdir -p $(VIEWS_LIB_TEST_DIR)
	sed 's/^library (nitre_ldpc_SS)/library (nitre_ldpc_FF)/' $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc_SS.lib > $(VIEWS_LIB_TEST_DIR)/nitre_ldpc_FF.lib
	! python3 views/check_lib.py $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/lef/facts.txt $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc_SS.lib \
	  $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc_TT.lib $(VIEWS_LIB_TEST_DIR)/nitre_ldpc_FF.lib > $(VIEWS_LIB_TEST_DIR)/check.log
	grep "^FAIL output m_axis_tvalid: clock-to-output .* at FF" $(VIEWS_LIB_TEST_DIR)/check.log

# the comparison must fail on a hand-off SDC that lost the input delay of sr_ready
VIEWS_SDC_TEST_DIR = $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/sdc_test
views-sdc-check-test: views-sdc-slacks-$(VIEWS_TEST_DATABASE)
	mkdir -p $(VIEWS_SDC_TEST_DIR)
	grep -v "^set_input_delay 560\.0* -clock .* -max .*sr_ready" $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc_func_SS.sdc \
	  > $(VIEWS_SDC_TEST_DIR)/no_sr_ready_delay.sdc
	test $$(( $$(wc -l < $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc_func_SS.sdc) - $$(wc -l < $(VIEWS_SDC_TEST_DIR)/no_sr_ready_delay.sdc) )) -eq 1
	VIEWS_CORNER=SS VIEWS_NETLIST=$(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc.v VIEWS_SPEF=$(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/nitre_ldpc.spef \
	VIEWS_STANDALONE=1 VIEWS_SDC=$(VIEWS_SDC_TEST_DIR)/no_sr_ready_delay.sdc VIEWS_OUT=$(VIEWS_SDC_TEST_DIR)/handoff_func_SS.txt \
	  $(STA) views/port_slacks.tcl > $(VIEWS_SDC_TEST_DIR)/session.log 2>&1
	! python3 views/compare_port_slacks.py $(VIEWS_BUILD)/$(VIEWS_TEST_DATABASE)/sdc_check/project_func_SS.txt \
	  $(VIEWS_SDC_TEST_DIR)/handoff_func_SS.txt "test func SS" > $(VIEWS_SDC_TEST_DIR)/compare.log
	grep "^FAIL sr_ready setup slack" $(VIEWS_SDC_TEST_DIR)/compare.log
