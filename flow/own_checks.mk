# OWN CHECKS
# The scan shift simulation and the design report read the final database, the four-state
# simulation and the module tests the RTL. Each is run once more on a planted fault from tests/cases/, where it must
# fail with every line of the case's .expect file. Figures go to own/ in the revision's build folder.
REVISION_BUILD ?= $(PROJECT_DIR)/build
DESIGN_JSON ?= design.json
RTL_DIR ?= rtl
OWN := $(REVISION_BUILD)/own
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(RESULTS)/6_final.gds
DESIGN_REPORT = $(OPENROAD) -python -no_init -exit scripts/design_report.py
PLANT = $(OPENROAD) -exit -no_init -threads 1

# A planted-fault run must end with exit 1 and print every pattern of its .expect file.
define expect_failure
status=$$?; \
if [ $$status -ne 1 ]; then echo "$(1): exit $$status, not 1"; exit 1; fi; \
while read -r pattern; do \
  grep -qE -- "$$pattern" $(2) || { echo "$(1): missed '$$pattern'"; exit 1; }; \
done < $(3); \
echo "$(1): the check failed on every planted fault, as it must"
endef

.PHONY: own-checks scan-shift scan-shift-bad four-state four-state-bad design-report design-report-bad
.PHONY: module-tests module-tests-bad
own-checks: four-state four-state-bad module-tests module-tests-bad scan-shift scan-shift-bad design-report design-report-bad

# SCAN SHIFT
scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(FINAL_ODB) --out $(OWN)/scan_shift --report $(OWN)/scan_shift.txt \
	  > $(OWN)/scan_shift.log 2>&1 || { grep -v "^PASS" $(OWN)/scan_shift.log; false; }
	@grep -E "^(FAIL|PASS scan shift|scan flops)" $(OWN)/scan_shift.txt

scan-shift-bad:
	mkdir -p $(OWN)/scan_shift_bad
	GOOD_ODB=$(FINAL_ODB) BAD_ODB=$(OWN)/scan_shift_bad/bad.odb $(PLANT) tests/cases/scan_bad.tcl > $(OWN)/scan_shift_bad/plant.log 2>&1
	@$(PYTHON) scripts/scan_shift.py --odb $(OWN)/scan_shift_bad/bad.odb --out $(OWN)/scan_shift_bad \
	  --report $(OWN)/scan_shift_bad.txt > $(OWN)/scan_shift_bad.log 2>&1; \
	  $(call expect_failure,scan-shift-bad,$(OWN)/scan_shift_bad.txt,tests/cases/scan_bad.expect)

# FOUR-STATE SIMULATION
four-state:
	$(PYTHON) scripts/four_state.py --design $(DESIGN_JSON) --out $(OWN)/four_state --report $(OWN)/four_state.txt

# The planted fault is a patch on a copy of the revision's RTL.
four-state-bad:
	rm -rf $(OWN)/four_state_bad && mkdir -p $(OWN)/four_state_bad/$(dir $(RTL_DIR)) && cp -r $(RTL_DIR) $(OWN)/four_state_bad/$(dir $(RTL_DIR))
	patch -s -p1 -d $(OWN)/four_state_bad/$(dir $(RTL_DIR)) < tests/cases/four_state_bad.patch
	@$(PYTHON) scripts/four_state.py --design $(DESIGN_JSON) --rtl-root $(OWN)/four_state_bad --out $(OWN)/four_state_bad \
	  --report $(OWN)/four_state_bad.txt > $(OWN)/four_state_bad.log 2>&1; \
	  $(call expect_failure,four-state-bad,$(OWN)/four_state_bad.txt,tests/cases/four_state_bad.expect)

# MODULE TESTS
# directory_cache against its reference model in tests/directory_cache_tb.sv, two seeds under Icarus,
# and ring_registers with the ring node and both reset synchronizers in tests/ring_registers_tb.sv.
# Each planted fault is a patch on a copy of the revision's RTL, tests/cases/MODULE_NAME_bad.patch,
# and runs only its own module's test.
MODULE_TESTS = directory_cache ring_registers
MODULE_FAULTS = directory_cache_oldest directory_cache_late directory_cache_drain ring_registers_snapshot

module-tests:
	mkdir -p $(OWN)
	$(PYTHON) scripts/module_tests.py --design $(DESIGN_JSON) --out $(OWN)/module_tests --report $(OWN)/module_tests.txt \
	  > $(OWN)/module_tests.log 2>&1 || { grep -E "^(MISMATCH|FAIL)" $(OWN)/module_tests.log; false; }
	@grep -E "^(COVER|PASS)" $(OWN)/module_tests.txt

module-tests-bad: $(addprefix module-tests-bad-,$(MODULE_FAULTS))

# Pattern targets are not phony, because make skips the rule search for phony targets.
module-tests-bad-%:
	rm -rf $(OWN)/module_tests_bad_$* && mkdir -p $(OWN)/module_tests_bad_$*/$(dir $(RTL_DIR)) && cp -r $(RTL_DIR) $(OWN)/module_tests_bad_$*/$(dir $(RTL_DIR))
	patch -s -p1 -d $(OWN)/module_tests_bad_$*/$(dir $(RTL_DIR)) < tests/cases/$*_bad.patch
	@$(PYTHON) scripts/module_tests.py --design $(DESIGN_JSON) --rtl-root $(OWN)/module_tests_bad_$* --out $(OWN)/module_tests_bad_$*/run \
	  --tests $(foreach test,$(MODULE_TESTS),$(if $(filter $(test)_%,$*),$(test))) \
	  --report $(OWN)/module_tests_bad_$*.txt > $(OWN)/module_tests_bad_$*.log 2>&1; \
	  $(call expect_failure,module-tests-bad-$*,$(OWN)/module_tests_bad_$*.txt,tests/cases/$*_bad.expect)

# DESIGN REPORT
design-report:
	$(DESIGN_REPORT) --odb $(FINAL_ODB) --revision $(REVISION) --out $(OWN)/design_report --report $(OWN)/design_report.txt \
	  2>&1 | grep -v "^OpenROAD\|^Features\|^This\|^Compo"; exit $${PIPESTATUS[0]}

design-report-bad:
	mkdir -p $(OWN)/design_report_bad
	GOOD_ODB=$(FINAL_ODB) BAD_ODB=$(OWN)/design_report_bad/bad.odb $(PLANT) tests/cases/design_report_bad.tcl > $(OWN)/design_report_bad/plant.log 2>&1
	@$(DESIGN_REPORT) --odb $(OWN)/design_report_bad/bad.odb --revision $(REVISION) --out $(OWN)/design_report_bad \
	  --report $(OWN)/design_report_bad.txt > $(OWN)/design_report_bad.log 2>&1; \
	  $(call expect_failure,design-report-bad,$(OWN)/design_report_bad.txt,tests/cases/design_report_bad.expect)

# HAND-OFF VIEWS
# Abstract, netlist, Liberty and SPEF at SS, TT and FF, the SDC of each mode at each grade that the
# revision is signed off at, and the GDS, all from the final database. The OpenROAD runs go one
# after another and take about 10 minutes.
HANDOFF := $(REVISION_BUILD)/handoff
HANDOFF_GRADES ?= 800

.PHONY: handoff
handoff:
	$(PYTHON) scripts/handoff.py --odb $(FINAL_ODB) --gds $(FINAL_GDS) --out $(HANDOFF) --grades $(HANDOFF_GRADES)

# PIN COMPARISON
# The spec abstract must match the base abstract pin for pin, whichever revision make was given.
BASE_LEF ?= $(PROJECT_DIR)/build/handoff/dir_slice.lef
SPEC_LEF ?= $(PROJECT_DIR)/build/spec/handoff/dir_slice.lef

.PHONY: compare-lef compare-lef-bad
compare-lef:
	mkdir -p $(OWN)
	$(PYTHON) scripts/compare_lef.py $(BASE_LEF) $(SPEC_LEF) > $(OWN)/compare_lef.txt 2>&1; \
	  status=$$?; tail -20 $(OWN)/compare_lef.txt; exit $$status

# The planted copy moves a pin shape, changes a layer and a direction, drops a pin and adds a
# statement that the comparison does not read.
compare-lef-bad:
	mkdir -p $(OWN)/compare_lef_bad
	$(PYTHON) tests/cases/lef_bad.py $(BASE_LEF) $(OWN)/compare_lef_bad/bad.lef > $(OWN)/compare_lef_bad/plant.log
	@$(PYTHON) scripts/compare_lef.py $(BASE_LEF) $(OWN)/compare_lef_bad/bad.lef > $(OWN)/compare_lef_bad.txt 2>&1; \
	  $(call expect_failure,compare-lef-bad,$(OWN)/compare_lef_bad.txt,tests/cases/lef_bad.expect)

# IR DROP MAP
# Pictures of the sign-off's static drop on each supply, from its voltage files.
SIGNOFF_IR := $(SIGNOFF_OUT)/full/ir

.PHONY: ir-map
ir-map:
	mkdir -p $(OWN)
	for net in VDD VSS; do \
	  $(OPENROAD) -python -no_init -exit scripts/ir_drop_map.py $(SIGNOFF_IR)/$$net.voltage.csv $(FINAL_ODB) $(OWN)/ir_$$net.png || exit 1; \
	done

