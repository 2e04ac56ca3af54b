# checks of the kit-update ECO against the frozen layout

ECO_FINAL ?= build/eco/final/nitre_ldpc
FROZEN_FINAL ?= $(FLOW_BUILD)/final/nitre_ldpc
# the ECO stages give ECO_FINAL as the folder, so either form is taken
ECO_DB = $(if $(filter %/nitre_ldpc,$(ECO_FINAL)),$(ECO_FINAL),$(patsubst %/,%,$(ECO_FINAL))/nitre_ldpc)
ECO_DIR = $(patsubst %/final/nitre_ldpc,%,$(ECO_DB))
ECO_REPLACED ?= $(ECO_DIR)/replaced.txt
ECO_CHANGE_REPORT ?= $(ECO_DIR)/change_report.txt
ECO_LIMIT ?= 15
# more options of the change report, such as a functional ECO's plan
ECO_CHANGE_ARGS ?=
ECO_SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
ECO_SCAN_KEPT ?= $(FLOW_BUILD)/scan_kept.txt
ECO_CHECKS_BUILD ?= build/eco_checks
BANNED = $(KIT_DIR)/dont_use.txt

.PHONY: eco-checks eco-banned eco-changes eco-floorplan eco-scan-shift eco-clock-report eco-slvt-share eco-checks-test

# four-state runs on the RTL, which the ECO leaves as it is
eco-checks: eco-banned eco-changes eco-floorplan eco-scan-shift eco-clock-report eco-slvt-share four-state

eco-banned: kit
	python3 scripts/eco_banned.py $(BANNED) $(ECO_DB).v $(ECO_DB).def

eco-changes: kit
	python3 scripts/eco_changes.py $(FROZEN_FINAL).def $(ECO_DB).def $(ECO_REPLACED) $(BANNED) \
	  $(ECO_CHANGE_REPORT) --limit $(ECO_LIMIT) $(ECO_CHANGE_ARGS)

eco-floorplan:
	CHECK_DEF=$(ECO_DB).def CHECK_KEPT=$(ECO_SCAN_KEPT) CHECK_ROUTED=1 \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

eco-scan-shift:
	tools/scan_shift.sh $(ECO_DB).v $(ECO_SCAN_CHAINS) $(ECO_CHECKS_BUILD)/scan_shift

eco-clock-report:
	mkdir -p $(ECO_CHECKS_BUILD)/reports
	for corner in SS FF; do \
	  CHECK_DEF=$(ECO_DB).def CHECK_SPEF=$(ECO_DB).spef CHECK_CORNER=$$corner \
	  CHECK_REPORT=$(ECO_CHECKS_BUILD)/reports/sram_clock_$$corner.rpt \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl || exit 1; \
	done

eco-slvt-share:
	$(MAKE) slvt-share SLVT_NETLIST=$(ECO_DB).v

# Each check must fail on its bad input. The macro copy is made from the ECO layout, or from the
# good copy while the ECO layout does not exist yet.
ECO_TEST = $(ECO_CHECKS_BUILD)/test
ECO_GOOD = $(ECO_TEST)/good
ECO_MACRO_BASE ?= $(if $(wildcard $(ECO_DB).def),$(ECO_DB),$(ECO_GOOD)/final/nitre_ldpc)
ECO_MACRO_REPLACED ?= $(if $(wildcard $(ECO_DB).def),$(ECO_REPLACED),$(ECO_GOOD)/replaced.txt)

eco-checks-test: kit
	mkdir -p $(ECO_TEST)

	# banned cells
	python3 scripts/eco_banned.py $(BANNED) tests/cases/eco/small_eco.v
	! python3 scripts/eco_banned.py $(BANNED) $(FROZEN_FINAL).v > $(ECO_TEST)/banned.log 2>&1
	grep "^$(FROZEN_FINAL).v: [0-9]* instances, [1-9][0-9]* banned" $(ECO_TEST)/banned.log
	grep "^ECO BANNED FAIL" $(ECO_TEST)/banned.log
	! python3 scripts/eco_banned.py $(BANNED) $(ECO_TEST)/missing.v > $(ECO_TEST)/banned_missing.log 2>&1
	grep "^FAIL .*missing.v" $(ECO_TEST)/banned_missing.log

	# every class on the small pair, which changes exactly 25% of its cells
	! python3 scripts/eco_changes.py tests/cases/eco/small_frozen.def tests/cases/eco/small_eco.def \
	  tests/cases/eco/small_replaced.txt $(BANNED) $(ECO_TEST)/small_report.txt > $(ECO_TEST)/small.log 2>&1
	grep -E "^  banned instances, frozen +4$$" $(ECO_TEST)/small.log
	grep -E "^  replaced +3$$" $(ECO_TEST)/small.log
	grep -E "^  replacement cells +5$$" $(ECO_TEST)/small.log
	grep -E "^  replacement cells resized after the swap +1$$" $(ECO_TEST)/small.log
	grep -E "^  banned instances left in place +1$$" $(ECO_TEST)/small.log
	grep -E "^  added +1$$" $(ECO_TEST)/small.log
	grep -E "^  removed +1$$" $(ECO_TEST)/small.log
	grep -E "^  resized +1$$" $(ECO_TEST)/small.log
	grep -E "^  moved +2$$" $(ECO_TEST)/small.log
	grep "^FAIL 5 other standard cells changed, 25.00% of 20" $(ECO_TEST)/small.log
	python3 scripts/eco_changes.py tests/cases/eco/small_frozen.def tests/cases/eco/small_eco.def \
	  tests/cases/eco/small_replaced.txt $(BANNED) $(ECO_TEST)/small_report.txt --limit 25 > /dev/null

	# full size: the good copy passes, 16% of cells moved fails
	python3 tests/cases/eco/make_defs.py good $(FROZEN_FINAL).def $(FROZEN_FINAL).v $(BANNED) $(ECO_GOOD)
	python3 scripts/eco_changes.py $(FROZEN_FINAL).def $(ECO_GOOD)/final/nitre_ldpc.def $(ECO_GOOD)/replaced.txt \
	  $(BANNED) $(ECO_GOOD)/change_report.txt > $(ECO_TEST)/good.log
	python3 tests/cases/eco/make_defs.py moved $(FROZEN_FINAL).def $(BANNED) $(ECO_TEST)/moved.def --share 16
	: > $(ECO_TEST)/no_replacements.txt
	! python3 scripts/eco_changes.py $(FROZEN_FINAL).def $(ECO_TEST)/moved.def $(ECO_TEST)/no_replacements.txt \
	  $(BANNED) $(ECO_TEST)/moved_report.txt --limit $(ECO_LIMIT) > $(ECO_TEST)/moved.log 2>&1
	grep "^FAIL .* other standard cells changed, 16.00% of .* over the $(ECO_LIMIT)% limit" $(ECO_TEST)/moved.log

	# a macro moved and one turned
	@echo "macro copy made from $(ECO_MACRO_BASE).def"
	python3 tests/cases/eco/make_defs.py macros $(ECO_MACRO_BASE).def $(ECO_TEST)/macros.def
	! python3 scripts/eco_changes.py $(FROZEN_FINAL).def $(ECO_TEST)/macros.def $(ECO_MACRO_REPLACED) \
	  $(BANNED) $(ECO_TEST)/macros_report.txt > $(ECO_TEST)/macros.log 2>&1
	grep "^FAIL macro .* moved from" $(ECO_TEST)/macros.log
	grep "^FAIL macro .* turned from" $(ECO_TEST)/macros.log
	@echo "eco-checks-test: every ECO check failed on its bad input"
