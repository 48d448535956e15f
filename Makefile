SHELL := /bin/bash
PROJECT_DIR := $(CURDIR)
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD ?= openroad
NUM_CORES ?= 8

# REVISIONS
# base is the frozen design. spec adds the speculative memory reads as a patch and new files in
# eco/, applied to a copy of the RTL, and builds through the same stages into build/spec.
# The base layout is signed off at 800 MHz and at the 850 MHz grade, so its flow works to the
# grade's 1,176 ps clk period. spec is signed off at 800 MHz only.
REVISION ?= base
ifeq ($(REVISION),base)
REVISION_BUILD := $(PROJECT_DIR)/build
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/dir_slice.toml
CLK_PERIOD_PS := 1176
HANDOFF_GRADES := 800 850
else ifeq ($(REVISION),spec)
REVISION_BUILD := $(PROJECT_DIR)/build/spec
DESIGN_JSON := design_spec.json
CLK_PERIOD_PS := 1250
RTL_DIR := build/spec/rtl
SIGNOFF_CONFIG := signoff/dir_slice_spec.toml
RTL_COPY := spec-rtl
else
$(error REVISION must be base or spec, not $(REVISION))
endif

BUILD := $(REVISION_BUILD)/flow
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py $(PROJECT_DIR) $(DESIGN_JSON))
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

STAGE = $(PYTHON) scripts/stage.py --stamps $(STAMPS)
FLOW_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" CLK_PERIOD_PS=$(CLK_PERIOD_PS)
export PROJECT_DIR RESULTS LOGS REPORTS NUM_CORES CLK_PERIOD_PS

# SYNTHESIS
# DONT_USE_CELLS goes on the command line, because the platform file overwrites it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	RTL_FILES="$(RTL_FILES)" \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(BUILD)/objects \
	$(FLOW_SETTINGS)

# SPEC RTL
# A copy of rtl/ with eco/spec.patch applied and the new files of eco/rtl/ added. It is made
# again whenever the content of any of them changes, and must hold every file of design_spec.json.
SPEC_RTL_INPUTS = $(wildcard rtl/*) eco/spec.patch $(wildcard eco/rtl/*)
SPEC_RTL_FILES = $(shell $(PYTHON) scripts/rtl_files.py $(PROJECT_DIR) design_spec.json)

.PHONY: spec-rtl
spec-rtl:
	@$(PYTHON) scripts/stage.py --stamps $(PROJECT_DIR)/build/spec/stamps --name spec_rtl \
	  --log $(PROJECT_DIR)/build/spec/logs/spec_rtl.log \
	  --inputs $(SPEC_RTL_INPUTS) --outputs $(SPEC_RTL_FILES) \
	  -- sh -c 'rm -rf build/spec/rtl && mkdir -p build/spec && cp -r rtl build/spec/ && \
	    patch -s -p1 -d build/spec < eco/spec.patch && cp eco/rtl/*.sv build/spec/rtl/'

.PHONY: synth
synth: $(RTL_COPY)
	@$(STAGE) --name 1_synth --log $(LOGS)/1_synth.make.log \
	  --inputs $(RTL_FILES) flow/config.mk flow/synth.tcl \
	  --settings '$(FLOW_SETTINGS)' \
	  --outputs $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.v \
	  -- sh -c 'rm -f $(RESULTS)/1_* && $(ORFS) synth && cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v'
	@grep -A3 "Chip area for top module\|Number of cells" $(REPORTS)/synth_stat.txt | tail -4

# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own.
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
STAGE_COMMON = flow/open.tcl constraints/flow.sdc constraints/func.sdc

# The route stage, with its ECO, runs at ROUTE_CORES threads and the others at NUM_CORES, so that
# one revision's placement can run on a few cores beside the other revision's route. Each stage's
# thread count is part of its key, since results repeat exactly only at a fixed count.
ROUTE_CORES ?= $(NUM_CORES)
5_2_drt_CORES = $(ROUTE_CORES)
stage_cores = $(or $($(1)_CORES),$(NUM_CORES))

define stage
.PHONY: $(1)
$(1): $(3)
	@$$(STAGE) --name $(1) --after $(4) --log $$(LOGS)/$(1).log \
	  --inputs $$(STAGE_COMMON) flow/$(2).tcl $(5) \
	  --settings 'NUM_CORES=$$(call stage_cores,$(1)) DONT_USE_CELLS="$$(DONT_USE_CELLS)" CLK_PERIOD_PS=$$(CLK_PERIOD_PS)' \
	  --outputs $$(RESULTS)/$(1).odb \
	  -- env NUM_CORES=$$(call stage_cores,$(1)) \
	    $$(OPENROAD) -exit -no_init -threads $$(call stage_cores,$(1)) flow/$(2).tcl
endef

$(eval $(call stage,2_1_floorplan,floorplan,synth,1_synth))
$(eval $(call stage,2_2_macros,macros,2_1_floorplan,2_1_floorplan))
$(eval $(call stage,2_3_pins,pins,2_2_macros,2_2_macros))
$(eval $(call stage,2_4_pdn,pdn,2_3_pins,2_3_pins))
$(eval $(call stage,2_5_tap,taps,2_4_pdn,2_4_pdn))
$(eval $(call stage,2_6_scan_swap,scan_swap,2_5_tap,2_5_tap,scripts/scan.tcl))
$(eval $(call stage,3_1_gpl,global_place,2_6_scan_swap,2_6_scan_swap,flow/spares.tcl))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,3_1_gpl,3_1_gpl,scripts/scan.tcl))
$(eval $(call stage,3_3_repair,repair,3_2_scan_stitch,3_2_scan_stitch,flow/scan_enable.tcl))
$(eval $(call stage,3_4_dpl,detail_place,3_3_repair,3_3_repair,scripts/path_summary.tcl))
$(eval $(call stage,4_1_cts,clock_tree,3_4_dpl,3_4_dpl,flow/scan_enable.tcl))
$(eval $(call stage,4_2_cts_repair,clock_repair,4_1_cts,4_1_cts))
$(eval $(call stage,5_1_grt,global_route,4_2_cts_repair,4_2_cts_repair))
$(eval $(call stage,5_2_drt,detail_route,5_1_grt,5_1_grt,flow/route_eco.tcl flow/extract_db.tcl flow/extract.tcl))
$(eval $(call stage,5_3_eco,eco,5_2_drt,5_2_drt,flow/route_eco.tcl flow/extract_db.tcl flow/extract.tcl flow/net_names.tcl))
$(eval $(call stage,6_1_fill,fill,5_3_eco,5_3_eco))
$(eval $(call stage,6_final,final,6_1_fill,6_1_fill,flow/extract.tcl flow/net_names.tcl))

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the cell layouts as
# instances. The macros have no layout and stay empty cells.
ASAP7 = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(ASAP7)/lef/$(macro).lef)
STREAM_GDS = $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM_TECH = $(BUILD)/objects/klayout.lyt

.PHONY: gds
gds: 6_final
	@$(STAGE) --name 6_gds --after 6_final --log $(LOGS)/6_gds.log \
	  --inputs Makefile --outputs $(RESULTS)/6_final.gds \
	  -- sh -c 'mkdir -p $(dir $(STREAM_TECH)) && \
	    $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	      --output $(STREAM_TECH) --lef-files $(STREAM_LEFS) --reference-dir $(RESULTS) && \
	    GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=dir_slice -rd in_def=$(RESULTS)/6_final.def \
	      -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(RESULTS)/6_final.gds \
	      -rd tech_file=$(STREAM_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py'

# CONGESTION MAP
# Global-route usage of the horizontal layers, with figures for the south band and the line buffer.
.PHONY: congestion-map
congestion-map: 5_1_grt
	$(OPENROAD) -python -no_init -exit scripts/congestion_map.py $(RESULTS)/5_1_grt.odb $(REPORTS)/5_1_congestion.png \
	  2>&1 | grep -v "^OpenROAD\|^Features\|^This\|^Compo" | tee $(REPORTS)/5_1_congestion.txt; exit $${PIPESTATUS[0]}

.PHONY: floorplan place cts route eco final
floorplan: 2_6_scan_swap
place: 3_4_dpl
cts: 4_2_cts_repair
route: 5_2_drt
eco: 5_3_eco
final: gds

# CHECKS
# CI runs the flow through global placement and scan stitching. It fails on an unconstrained
# endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply, and
# then holds the placement to the floorplan and scan targets.
CHECK_FLOORPLAN = $(OPENROAD) -python -no_init -exit scripts/check_floorplan.py
FLOORPLAN_ODB ?= $(RESULTS)/3_2_scan_stitch.odb

.PHONY: ci-flow ci-checks check-floorplan check-floorplan-bad
ci-flow: 3_2_scan_stitch
	@$(MAKE) --no-print-directory ci-checks check-floorplan check-floorplan-bad

ci-checks:
	$(OPENROAD_RUN) flow/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || (grep "^CI:" $(LOGS)/ci_checks.log; false)
	@grep "^CI:" $(LOGS)/ci_checks.log
	@if grep -E "WARNING STA-[0-9]+\].*(not found|no objects|matches nothing)" $(LOGS)/ci_checks.log; then \
	  echo "CI: the SDC names objects that do not exist"; exit 1; fi

check-floorplan:
	$(CHECK_FLOORPLAN) $(FLOORPLAN_ODB) 2>&1 | tee $(REPORTS)/check_floorplan.txt | grep -v "^OpenROAD\|^Features\|^This\|^Compo"; \
	  exit $${PIPESTATUS[0]}

# The check must see the faults that tests/cases/floorplan_bad.tcl puts into a good database.
check-floorplan-bad:
	GOOD_ODB=$(FLOORPLAN_ODB) BAD_ODB=$(BUILD)/check_bad.odb $(OPENROAD_RUN) tests/cases/floorplan_bad.tcl > $(LOGS)/check_bad.log 2>&1
	@$(CHECK_FLOORPLAN) $(BUILD)/check_bad.odb > $(REPORTS)/check_floorplan_bad.txt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-bad: exit $$status, not 1"; exit 1; fi; \
	  while read -r pattern; do \
	    grep -qE "^FAIL $$pattern" $(REPORTS)/check_floorplan_bad.txt || { echo "check-floorplan-bad: missed '$$pattern'"; exit 1; }; \
	  done < tests/cases/floorplan_bad.expect; \
	  echo "check-floorplan-bad: the check failed on every planted fault, as it must"

# MODELS
.PHONY: model
model:
	bash model/run_models.sh

# TRIAL ROUTE
.PHONY: route-trial
route-trial: place
	$(OPENROAD_RUN) flow/trial_route.tcl > $(LOGS)/trial_route.log 2>&1
	@grep -E "GRT-0096|Total|overflow|worst slack|tns" $(LOGS)/trial_route.log | tail -20

# CONTINUOUS INTEGRATION
# The module tests with their planted faults, the flow through global placement and scan
# stitching, early sign-off on the stitched database, the floorplan check with its planted-fault
# test, and the function checks of both revisions.
# The goals include the die area, which only the placement check gives, and only on a legally
# placed database. base reads the detail-placed database that CI builds anyway. spec reads a quick
# placement of its own netlist in its own floorplan, which takes under a minute against several
# for the placement and repair of the flow.
SIGNOFF_CORES ?= 10
SIGNOFF_OUT = $(REVISION_BUILD)/signoff

$(eval $(call stage,ci_place,ci_place,2_5_tap,2_5_tap))

ifeq ($(REVISION),spec)
FUNCTION_STAGE := ci_place
else
FUNCTION_STAGE := 3_4_dpl
endif

.PHONY: ci bench bench-spec early
ci: module-tests module-tests-bad ci-flow early bench bench-spec

bench: $(FUNCTION_STAGE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D odb=$(RESULTS)/$(FUNCTION_STAGE).odb --out $(SIGNOFF_OUT)/function

bench-spec:
	@$(MAKE) --no-print-directory REVISION=spec bench

early: 3_2_scan_stitch
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_2_scan_stitch.odb --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# From a clean checkout to GDS, then the whole sign-off and the project's own checks of both
# revisions. It takes hours, so it runs outside CI. Every part runs even when one before it fails,
# and the target fails if any did.
# Results repeat exactly only at a fixed thread count, so each revision is built at the counts of
# its signed-off run, whatever NUM_CORES says: both at 6 threads with the route stage at 12 (run
# R14). The spec revision's stages up to global route run beside the base's build. The route stage
# holds 28 to 35 GB of the machine's 47 GB (run A3's detailed-route log), so the spec's route waits
# for the base's GDS and runs alone. A sign-off run holds 10 to 20 GB even at -j 3 (run M1, sampled
# every 2 s), so the 850 MHz sign-off cannot run beside that route: it runs beside the base's
# 800 MHz sign-off, each on 6 threads, as in run A3. The base's own checks follow, then the spec's
# sign-off on 12 threads and its own checks: in run R14 a sign-off run beside another and beside
# the scan shift check's Verilator build was killed by the kernel for memory. All three sign-offs
# write runs/signoff.csv with --record.
SIGNOFF_BASE_THREADS = NUM_CORES=6 ROUTE_CORES=12
SIGNOFF_SPEC_THREADS = NUM_CORES=6 ROUTE_CORES=12
.PHONY: signoff signoff-base signoff-spec signoff-revision signoff-run signoff-own release
signoff:
	@status=0; mkdir -p build/spec/logs build/signoff; \
	  echo "spec up to global route beside the base: log in build/spec/logs/signoff_placement.log"; \
	  $(MAKE) --no-print-directory REVISION=spec 5_1_grt $(SIGNOFF_SPEC_THREADS) \
	    > build/spec/logs/signoff_placement.log 2>&1 & placement=$$!; \
	  $(MAKE) --no-print-directory REVISION=base gds $(SIGNOFF_BASE_THREADS) || status=1; \
	  wait $$placement || status=1; \
	  $(MAKE) --no-print-directory REVISION=spec gds $(SIGNOFF_SPEC_THREADS) || status=1; \
	  echo "850 MHz sign-off beside the base's 800 MHz sign-off: log in build/signoff/grade_850.log"; \
	  signoff run signoff/dir_slice_850.toml -j 6 --record --out build/signoff/full_850 \
	    > build/signoff/grade_850.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory REVISION=base signoff-run $(SIGNOFF_BASE_THREADS) SIGNOFF_CORES=6 || status=1; \
	  wait $$grade || status=1; tail -1 build/signoff/grade_850.log; \
	  $(MAKE) --no-print-directory REVISION=base signoff-own $(SIGNOFF_BASE_THREADS) || status=1; \
	  $(MAKE) --no-print-directory REVISION=spec signoff-revision $(SIGNOFF_SPEC_THREADS) SIGNOFF_CORES=12 || status=1; \
	  exit $$status

signoff-base:
	@$(MAKE) --no-print-directory REVISION=base signoff-revision $(SIGNOFF_BASE_THREADS)

# The frozen check of spec compares its layout with the base's final database.
signoff-spec:
	@status=0; \
	  $(MAKE) --no-print-directory REVISION=base 6_final $(SIGNOFF_BASE_THREADS) || status=1; \
	  $(MAKE) --no-print-directory REVISION=spec signoff-revision $(SIGNOFF_SPEC_THREADS) || status=1; \
	  exit $$status

# The release bars of the three configurations, on the databases that make signoff built.
release:
	@status=0; \
	  signoff run signoff/dir_slice.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release || status=1; \
	  signoff run signoff/dir_slice_850.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release_850 || status=1; \
	  signoff run signoff/dir_slice_spec.toml --release -j $(SIGNOFF_CORES) --out build/spec/signoff/release || status=1; \
	  exit $$status

signoff-revision: gds
	@status=0; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory signoff-own || status=1; \
	  exit $$status

# The sign-off run of one revision, and then its drop map and own checks.
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/full

signoff-own: gds
	@status=0; \
	  $(MAKE) --no-print-directory ir-map || status=1; \
	  $(MAKE) -k --no-print-directory own-checks || status=1; \
	  exit $$status

# OWN CHECKS AND HAND-OFF VIEWS
include flow/own_checks.mk
