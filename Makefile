# Lichen build

FLOW_HOME ?= /opt/orfs/flow
SOURCES ?= 36
BUILD := build/lichen

# Runs repeat exactly only at a fixed thread count
THREADS := 8

export FLOW_HOME BUILD THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')
FLOW_COMMON := flow/setup.tcl flow/procs.tcl
# The flow stages read the functional constraints only; shift mode is sign-off's
SDC := constraints/func.sdc
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
ODB_PYTHON := openroad -python -exit -no_splash

.PHONY: synth floorplan pdn global place cts groute route eco final gds signoff check-floorplan ci-flow early congestion correlate record image clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global: $(BUILD)/global.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Keep a hash of each stage's inputs, rewritten only when it changes, so that a
# stage reruns on new content and not on new dates
define inputs_hash
	@mkdir -p $(BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Run one tool step into its log, and show the log's end if it fails
define run_logged
	@echo "make: $(2)"
	@$(1) > $(BUILD)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(2).log; echo "make: $(2) failed, see $(BUILD)/$(2).log"; exit 1; }
endef

$(BUILD)/synth.inputs: $(RTL_FILES) design.json flow/synth.tcl flow/synth_report.py FORCE
	$(call inputs_hash,SOURCES=$(SOURCES))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_logged,RTL_FILES="$(RTL_FILES)" SOURCES=$(SOURCES) ABC_PERIOD=941 yosys -c flow/synth.tcl,synth)
	@python3 flow/synth_report.py $@ | tee $(BUILD)/synth_cells.txt

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_logged,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run_logged,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/global.inputs: $(BUILD)/pdn.odb $(FLOW_COMMON) $(SDC) flow/global_place.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/global.odb: $(BUILD)/global.inputs
	$(call run_logged,$(OPENROAD) flow/global_place.tcl,global)
	@grep "^scan:" $(BUILD)/global.log

$(BUILD)/place.inputs: $(BUILD)/global.odb $(FLOW_COMMON) $(SDC) flow/place.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_logged,$(OPENROAD) flow/place.tcl,place)
	@grep "^figure:" $(BUILD)/place.log

$(BUILD)/cts.inputs: $(BUILD)/place.odb $(FLOW_COMMON) $(SDC) flow/repair.tcl flow/cts.tcl flow/cts_repair.tcl flow/stage_report.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_logged,$(OPENROAD) flow/cts.tcl,cts)
	$(call run_logged,$(OPENROAD) flow/cts_repair.tcl,cts_repair)
	$(call run_logged,env STAGE=cts $(OPENROAD) flow/stage_report.tcl,cts_report)
	@grep -E "^(figure|clock):" $(BUILD)/cts_report.log

$(BUILD)/groute.inputs: $(BUILD)/cts.odb $(FLOW_COMMON) $(SDC) flow/repair.tcl flow/global_route.tcl flow/stage_report.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/groute.odb: $(BUILD)/groute.inputs
	$(call run_logged,$(OPENROAD) flow/global_route.tcl,groute)
	$(call run_logged,env STAGE=groute $(OPENROAD) flow/stage_report.tcl,groute_report)
	@grep -E "^(figure|clock):" $(BUILD)/groute_report.log

$(BUILD)/route.inputs: $(BUILD)/groute.odb $(FLOW_COMMON) $(SDC) flow/fill.tcl flow/detail_route.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run_logged,$(OPENROAD) flow/detail_route.tcl,route)
	@grep -E "^(figure|clock):" $(BUILD)/route.log

$(BUILD)/eco.inputs: $(BUILD)/route.odb $(FLOW_COMMON) $(SDC) flow/repair.tcl flow/fill.tcl flow/eco.tcl flow/stage_report.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_logged,$(OPENROAD) flow/eco.tcl,eco)
	@grep -E "^eco:" $(BUILD)/eco.log
	$(call run_logged,env STAGE=eco $(OPENROAD) flow/stage_report.tcl,eco_report)
	@grep -E "^(figure|clock):" $(BUILD)/eco_report.log

$(BUILD)/final.inputs: $(BUILD)/eco.odb $(FLOW_COMMON) flow/final.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS))

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_logged,$(OPENROAD) flow/final.tcl,final)

# Stream the GDS from the final DEF with the kit's cell layouts. The technology file
# names its LEFs relative to the DEF's folder, or the vias are lost. The kit ships no
# layout for the fakeram and fakeregfile macros, so their cells stay empty.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/gds.inputs: $(BUILD)/final.odb $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call inputs_hash,)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	$(call run_logged,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lichen -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,gds)

# Build the level to GDS, run sign-off whole, then the project's own checks on the final design
signoff: $(BUILD)/final.gds
	signoff run signoff/lichen.toml -j 8; status=$$?; \
	$(MAKE) scan-shift SCAN_DESIGN=$(BUILD)/final.v || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) clock-report REPORT_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) gray-report REPORT_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) design-report DESIGN_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) core-path || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place.odb
	$(ODB_PYTHON) tests/check_floorplan.py $(BUILD)/place.odb

# Flow through global placement, with the constraints read as sign-off reads them
ci-flow: $(BUILD)/global.odb
	@for mode in func shift; do \
		echo "make: check-flow $$mode"; \
		MODE=$$mode $(OPENROAD) flow/check_flow.tcl > $(BUILD)/check_flow_$$mode.log 2>&1 \
			|| { grep -v "STA-1[12]" $(BUILD)/check_flow_$$mode.log | tail -30; exit 1; }; \
		grep "^check:" $(BUILD)/check_flow_$$mode.log; \
	done
	$(ODB_PYTHON) tests/check_floorplan.py $(BUILD)/global.odb

# Sign-off's constraint and tap checks on the placed database (CI may name global.odb)
EARLY_ODB ?= $(BUILD)/place.odb
early: $(EARLY_ODB)
	signoff run signoff/lichen.toml --early $(EARLY_ODB)

# Small picture of the placed layout
image: $(BUILD)/place.odb
	klayout -zz -r flow/image.py -rd def_file=$(BUILD)/place.def -rd image_file=runs/lichen_place.png -rd width=760 -rd height=560

# Global route of the placed design, for its congestion only
congestion: $(BUILD)/place.odb
	$(call run_logged,$(OPENROAD) flow/congestion.tcl,congestion)
	@grep -E "GRT-0096|Total " $(BUILD)/congestion.log | tail -3

# Setup of the worst core_clk endpoints split stage by stage, and the placement estimate's
# wire RC against the latest stage's parasitics, on the databases in build/lichen
correlate:
	env THREADS=4 openroad -exit -no_splash -threads 4 flow/correlate.tcl

# Add a row for the placed design to runs/runs.csv, as make record RUN=name
record: $(BUILD)/place.odb
	python3 flow/run_record.py $(RUN) place $(BUILD)

clean-flow:
	rm -rf $(BUILD)

# Project checks beyond sign-off
.PHONY: scan-shift reset-sim clock-report gray-report design-report
CHECKS := build/checks

# Flush a pattern through every scan chain; SCAN_DESIGN may also name a netlist, such as final.v
SCAN_DESIGN ?= $(BUILD)/global.odb
scan-shift:
	python3 tests/scan/scan_shift.py $(SCAN_DESIGN)

# No control output unknown after reset, in Icarus
reset-sim:
	python3 tests/reset_sim/run_reset_sim.py

# Clock trees, then Gray buses, one corner a session; REPORT_SPEF names extracted parasitics
REPORT_ODB ?= $(BUILD)/cts.odb
REPORT_SPEF ?=
clock-report gray-report: %-report:
	@mkdir -p $(CHECKS)
	@status=0; for corner in ss ff; do \
		DATABASE=$(REPORT_ODB) SPEF=$(REPORT_SPEF) CORNER=$$corner $(OPENROAD) flow/$*_report.tcl \
			> $(CHECKS)/$*_$$corner.log 2>&1 || status=1; \
		grep -iE "^($*|error)" $(CHECKS)/$*_$$corner.log; \
	done; exit $$status

# Utilization and SLVT share
DESIGN_ODB ?= $(BUILD)/place.odb
design-report:
	$(ODB_PYTHON) flow/design_report.py $(DESIGN_ODB)

# Verification
.PHONY: test-model check-vectors core-path function model ci

# Reference model against hand-worked cases
test-model:
	/usr/bin/python3 -m pytest -q tests/test_model.py

# The committed vectors are the generator's output
check-vectors:
	@mkdir -p build/vectors
	python3 model/gen_vectors.py --out build/vectors
	diff -r -q tb/vectors build/vectors

# Buffer read to bank write, at most 8 core cycles without contention
core-path:
	@mkdir -p build/core_path
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module core_path_tb -Mdir build/core_path/obj \
		tests/core_path/core_path_tb.sv $(RTL_FILES) macros/*.sv -j $(THREADS) > build/core_path/build.log 2>&1 \
		|| { tail -20 build/core_path/build.log; exit 1; }
	build/core_path/obj/Vcore_path_tb | tee build/core_path/run.log
	grep -q "^CORE PATH PASS" build/core_path/run.log

# Sign-off's lock, design, bench, coverage and mutant checks
function:
	signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

# Murphi models, outside CI
model:
	model/run_murphi.sh

# The test command of CI
ci:
	tests/run_ci.sh
