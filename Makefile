# Lichen build

FLOW_HOME ?= /opt/orfs/flow
SOURCES ?= 36
BUILD := build/lichen

# Runs repeat exactly only at a fixed thread count
THREADS := 8

# The flow closes the core clock at the 1.125 GHz grade (ps)
CORE_PERIOD := 888

export FLOW_HOME BUILD THREADS CORE_PERIOD

# The kit's clock gate, which the RTL instantiates, modelled for the project's own simulations
CELL_MODELS := tests/models/icg_cells.sv
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')
FLOW_COMMON := flow/setup.tcl flow/procs.tcl
# The flow stages read the functional constraints only; shift mode is sign-off's
SDC := constraints/func.sdc
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
ODB_PYTHON := openroad -python -exit -no_splash

.PHONY: synth floorplan pdn global place cts groute route eco final gds signoff check-floorplan ci-flow early congestion correlate record image image-route image-spares compare-boundary clean-flow FORCE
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

# Keep a hash of each stage's inputs, and of the files named second, rewritten only when it
# changes, so that a stage reruns on new content and not on new dates
define inputs_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(2); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Run one tool step into its log in the build folder (or the folder named third), and show
# the log's end if it fails
define run_logged
	@echo "make: $(2)"
	@$(1) > $(or $(3),$(BUILD))/$(2).log 2>&1 \
		|| { tail -40 $(or $(3),$(BUILD))/$(2).log; echo "make: $(2) failed, see $(or $(3),$(BUILD))/$(2).log"; exit 1; }
endef

$(BUILD)/synth.inputs: $(RTL_FILES) design.json flow/synth.tcl flow/synth_report.py FORCE
	$(call inputs_hash,SOURCES=$(SOURCES) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_logged,RTL_FILES="$(RTL_FILES)" SOURCES=$(SOURCES) ABC_PERIOD=$(CORE_PERIOD) yosys -c flow/synth.tcl,synth)
	@python3 flow/synth_report.py $@ | tee $(BUILD)/synth_cells.txt

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_logged,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run_logged,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/global.inputs: $(BUILD)/pdn.odb $(FLOW_COMMON) $(SDC) flow/global_place.tcl flow/spares.tcl flow/sync_pairs.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/global.odb: $(BUILD)/global.inputs
	$(call run_logged,$(OPENROAD) flow/global_place.tcl,global)
	@grep -E "^(scan|sync):" $(BUILD)/global.log

$(BUILD)/place.inputs: $(BUILD)/global.odb $(FLOW_COMMON) $(SDC) flow/place.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_logged,$(OPENROAD) flow/place.tcl,place)
	@grep "^figure:" $(BUILD)/place.log

$(BUILD)/cts.inputs: $(BUILD)/place.odb $(FLOW_COMMON) $(SDC) flow/repair.tcl flow/cts.tcl flow/cts_repair.tcl flow/stage_report.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_logged,$(OPENROAD) flow/cts.tcl,cts)
	$(call run_logged,$(OPENROAD) flow/cts_repair.tcl,cts_repair)
	$(call run_logged,env STAGE=cts $(OPENROAD) flow/stage_report.tcl,cts_report)
	@grep -E "^(figure|clock):" $(BUILD)/cts_report.log

$(BUILD)/groute.inputs: $(BUILD)/cts.odb $(FLOW_COMMON) $(SDC) flow/repair.tcl flow/global_route.tcl flow/stage_report.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/groute.odb: $(BUILD)/groute.inputs
	$(call run_logged,$(OPENROAD) flow/global_route.tcl,groute)
	$(call run_logged,env STAGE=groute $(OPENROAD) flow/stage_report.tcl,groute_report)
	@grep -E "^(figure|clock):" $(BUILD)/groute_report.log

$(BUILD)/route.inputs: $(BUILD)/groute.odb $(FLOW_COMMON) $(SDC) flow/fill.tcl flow/detail_route.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run_logged,$(OPENROAD) flow/detail_route.tcl,route)
	@grep -E "^(figure|clock):" $(BUILD)/route.log

$(BUILD)/route.spef: $(BUILD)/route.odb ;

# ECO_HOLD_MARGIN (ps), when set, adds hold buffers to the ECO stage. ECO_CROWDED names
# nets to route again with a keep-out over the grid via pad that each crowds (net x y ...)
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(BUILD)/route.spef $(FLOW_COMMON) $(SDC) flow/eco.tcl flow/eco_procs.tcl flow/stage_report.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS)$(if $(ECO_HOLD_MARGIN), ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))$(if $(ECO_CROWDED), ECO_CROWDED=$(ECO_CROWDED)))

# Run an ECO script again, up to four sessions in all, while it exits with 3: the detailed
# router stopped with DRT-1231, and the script listed that pin's net to be routed afresh
define run_eco
	@echo "make: $(2)"
	@rm -f $(BUILD)/$(2).log; for attempt in 1 2 3 4; do \
		ECO_REROUTE_ATTEMPT=$$attempt $(OPENROAD) $(1) >> $(BUILD)/$(2).log 2>&1; status=$$?; \
		[ $$status -eq 3 ] || break; \
		echo "make: $(2) session $$attempt stopped with DRT-1231, running it again"; \
	done; \
	[ $$status -eq 0 ] || { tail -40 $(BUILD)/$(2).log; echo "make: $(2) failed, see $(BUILD)/$(2).log"; exit 1; }
endef

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_eco,flow/eco.tcl,eco)
	@grep -E "^eco:" $(BUILD)/eco.log
	$(call run_logged,env STAGE=eco $(OPENROAD) flow/stage_report.tcl,eco_report)
	@grep -E "^(figure|clock):" $(BUILD)/eco_report.log

$(BUILD)/final.inputs: $(BUILD)/eco.odb $(FLOW_COMMON) flow/final.tcl FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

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

# Stream a folder's final DEF into its GDS
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1)
	@echo "make: gds of $(1)"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lichen -rd in_def=$(1)/final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
		|| { tail -40 $(1)/gds.log; echo "make: gds failed, see $(1)/gds.log"; exit 1; }
endef

$(BUILD)/gds.inputs: $(BUILD)/final.odb $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call inputs_hash,)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call stream_gds,$(BUILD))

# Sign-off configuration of each speed grade. Both judge the one build in $(BUILD).
.PHONY: signoff-1062 signoff-1125 checks
CONFIG_1062 := signoff/lichen.toml
CONFIG_1125 := signoff/lichen-1125.toml

# Sign off one grade whole. Sign-off compares its figures with runs/signoff.csv, and
# RECORD=1 writes them there instead.
RECORD ?=
signoff-1062 signoff-1125: signoff-%: $(BUILD)/final.gds $(BUILD)/synth.v
	signoff run $(CONFIG_$*) -j 8 $(if $(RECORD),--record)

# Project checks on the final database and netlist
checks: $(BUILD)/final.gds
	@status=0; \
	$(MAKE) check-floorplan FLOORPLAN_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(BUILD)/final.v SCAN_CHAINS=$(BUILD)/reports/scan_chains_tree.txt || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) clock-report REPORT_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) gray-report REPORT_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) design-report DESIGN_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) core-path || status=1; \
	$(MAKE) power-groups || status=1; \
	$(MAKE) spare-census || status=1; \
	$(MAKE) sync-pairs || status=1; \
	$(MAKE) faults || status=1; \
	exit $$status

# Power of each grade's sign-off run by design class, and the clock gates' enable activity
.PHONY: power-groups power-cases
power-groups:
	@mkdir -p $(CHECKS)
	@status=0; for name in lichen lichen-1125; do \
		run=build/signoff/$$name; limits=signoff/$$name.limits.toml; \
		python3 flow/power_groups.py $$run/power/instances.tsv --netlist $(BUILD)/final.v \
			--activity $$run/activity/activity.tcl --report $$run/report.json --limits $$limits \
			> $(CHECKS)/power_groups_$$name.txt 2>&1 || status=1; \
		python3 flow/gating_report.py $(BUILD)/final.v $$run/activity/activity.tcl \
			--instances $$run/power/instances.tsv > $(CHECKS)/gating_$$name.txt 2>&1 || status=1; \
		grep -E "^power: (FAIL|PASS|power_mw is)" $(CHECKS)/power_groups_$$name.txt; \
	done; \
	if [ $$status -ne 0 ]; then echo "power-groups: FAIL, see $(CHECKS)/power_groups_*.txt"; exit 1; fi; \
	echo "power-groups: PASS"

# The power grouping's own cases, each broken input failing
power-cases:
	bash tests/cases/power_groups/run.sh

# Build to GDS from the checkout, sign off both grades, then run the project checks, the
# hand-off views and the model comparison. Every step runs, and any failure fails the target.
signoff: $(BUILD)/final.gds $(BUILD)/synth.v
	@status=0; \
	$(MAKE) signoff-1062 || status=1; \
	$(MAKE) signoff-1125 || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) compare-model || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
FLOORPLAN_ODB ?= $(BUILD)/place.odb
check-floorplan: $(FLOORPLAN_ODB)
	$(ODB_PYTHON) tests/check_floorplan.py $(FLOORPLAN_ODB)

# Flow through global placement, with the constraints read as sign-off reads them
ci-flow: $(BUILD)/global.odb
	@for mode in func shift; do \
		echo "make: check-flow $$mode"; \
		MODE=$$mode $(OPENROAD) flow/check_flow.tcl > $(BUILD)/check_flow_$$mode.log 2>&1 \
			|| { grep -v "STA-1[12]" $(BUILD)/check_flow_$$mode.log | tail -30; exit 1; }; \
		grep "^check:" $(BUILD)/check_flow_$$mode.log; \
	done
	$(ODB_PYTHON) tests/check_floorplan.py $(BUILD)/global.odb

# Sign-off's constraint and tap checks of each grade on the placed database (CI may name
# global.odb)
.PHONY: early-1062 early-1125
EARLY_ODB ?= $(BUILD)/place.odb
early: early-1062 early-1125
early-1062 early-1125: early-%: $(EARLY_ODB)
	signoff run $(CONFIG_$*) --early $(EARLY_ODB) --out build/signoff/early-$*

# Die area and pins of the final layout against a DEF of release 1.2's build (BOUNDARY_DEF),
# then the same comparison with one pin moved, which must fail
compare-boundary: $(BUILD)/final.odb
	@test -n "$(BOUNDARY_DEF)" || { echo "compare-boundary: name release 1.2's DEF as BOUNDARY_DEF"; exit 1; }
	@mkdir -p $(CHECKS)
	python3 flow/compare_def.py --boundary $(BOUNDARY_DEF) $(BUILD)/final.def
	python3 tests/cases/def_pin_moved.py $(BUILD)/final.def $(CHECKS)/final_pin_moved.def
	@if python3 flow/compare_def.py --boundary $(BUILD)/final.def $(CHECKS)/final_pin_moved.def > $(CHECKS)/boundary_pin_moved.log 2>&1; then \
		echo "compare-boundary: FAIL the comparison passed a DEF with command_ready moved"; exit 1; \
	fi; \
	grep -q "command_ready" $(CHECKS)/boundary_pin_moved.log \
		|| { tail -20 $(CHECKS)/boundary_pin_moved.log; echo "compare-boundary: FAIL the comparison failed without naming command_ready"; exit 1; }; \
	grep "^def: pins with" $(CHECKS)/boundary_pin_moved.log; \
	echo "compare-boundary: the DEF with command_ready moved fails as it must"

# Small picture of the placed layout
image: $(BUILD)/place.odb
	klayout -zz -r flow/image.py -rd def_file=$(BUILD)/place.def -rd image_file=runs/lichen_place.png -rd width=760 -rd height=560

# Small picture of the routed layout, M4 and M5 with the macros
image-route: $(BUILD)/final.odb
	klayout -zz -r flow/image.py -rd def_file=$(BUILD)/final.def -rd image_file=runs/lichen_route.png -rd layers=routed -rd width=760 -rd height=560

# Small picture of the final layout with the spare groups marked, from the spare list
image-spares: $(BUILD)/final.odb
	klayout -zz -r flow/image.py -rd def_file=$(BUILD)/final.def -rd image_file=runs/lichen_spares.png -rd layers=spares \
		-rd spares=$(SPARE_LIST) -rd width=760 -rd height=560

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

# Hand-off views of the final database: GDS, abstract, netlists, and the timing
# views at each corner, each written in a session with only that corner loaded
.PHONY: views check-views compare-model
VIEWS := $(BUILD)/views
VIEWS_ODB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
VIEW_CORNERS := ss ff
VIEW_FILES := $(VIEWS)/lichen.gds $(VIEWS)/lichen.lef $(VIEWS)/lichen.v $(VIEWS)/lichen_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lichen_$(corner).spef $(VIEWS)/lichen_func_1062_$(corner).sdc \
		$(VIEWS)/lichen_func_1125_$(corner).sdc $(VIEWS)/lichen_shift_$(corner).sdc $(VIEWS)/lichen_$(corner).lib \
		$(VIEWS)/lichen_$(corner)_early.lib)
VIEWS_OPENROAD := env VIEWS=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD)

views: $(VIEW_FILES)
	$(MAKE) check-views

$(BUILD)/views.inputs: $(VIEWS_ODB) $(VIEWS_GDS) flow/views.tcl flow/views_spef.tcl flow/views_sdc.tcl \
		flow/views_model.tcl flow/report_setup.tcl flow/procs.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(call inputs_hash,THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD))

$(VIEWS)/lichen.gds: $(BUILD)/views.inputs
	@mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $@

$(VIEWS)/lichen.lef $(VIEWS)/lichen.v $(VIEWS)/lichen_power.v &: $(BUILD)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_logged,$(VIEWS_OPENROAD) flow/views.tcl,views)

$(VIEWS)/lichen_%.spef: $(BUILD)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_logged,env CORNER=$* $(VIEWS_OPENROAD) flow/views_spef.tcl,views_spef_$*)

# The func SDC of each speed grade, at the core period of that grade's configuration
$(VIEWS)/lichen_func_1062_%.sdc: $(VIEWS)/lichen_%.spef
	$(call run_logged,env MODE=func GRADE=1062 CORE_PERIOD=941 CORNER=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl,views_func_1062_$*)

$(VIEWS)/lichen_func_1125_%.sdc: $(VIEWS)/lichen_%.spef
	$(call run_logged,env MODE=func GRADE=1125 CORE_PERIOD=888 CORNER=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl,views_func_1125_$*)

# Shift mode runs every clock at 10 ns and has no core period, so one SDC a corner serves
# both grades
$(VIEWS)/lichen_shift_%.sdc: $(VIEWS)/lichen_%.spef
	$(call run_logged,env MODE=shift CORNER=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl,views_shift_$*)

# The late and early timing models of each corner, from the 1.125 GHz grade's func SDC, in
# one session
$(VIEWS)/lichen_%.lib $(VIEWS)/lichen_%_early.lib: $(VIEWS)/lichen_func_1125_%.sdc
	$(call run_logged,env CORNER=$* $(VIEWS_OPENROAD) flow/views_model.tcl,views_model_$*)

# Read every view back with the tool that takes it and compare their ports, then check the
# abstract with one pin taken out, which must fail
check-views:
	@mkdir -p $(CHECKS)
	python3 tests/views/check_views.py $(VIEWS) --logs $(CHECKS)/views
	python3 tests/cases/lef_pin_removed.py $(VIEWS)/lichen.lef $(CHECKS)/lichen_pin_removed.lef
	@if python3 tests/views/check_views.py $(VIEWS) --lef $(CHECKS)/lichen_pin_removed.lef --logs $(CHECKS)/views_pin_removed > $(CHECKS)/views_pin_removed.log 2>&1; then \
		echo "check-views: FAIL the check passed an abstract without readout_data[77]"; exit 1; \
	fi; \
	grep -q "readout_data\[77\]" $(CHECKS)/views_pin_removed.log \
		|| { tail -20 $(CHECKS)/views_pin_removed.log; echo "check-views: FAIL the check failed without naming readout_data[77]"; exit 1; }; \
	grep "^views: FAIL" $(CHECKS)/views_pin_removed.log; \
	echo "check-views: the abstract without readout_data[77] fails as it must"

# Port timing of the late and early models against flat timing of the final database, by
# corner, held to the margins that the integration notes state; then the same flat figures
# against an SS early model whose command_ready arc is the late one, which must fail
compare-model: $(VIEW_FILES)
	@mkdir -p $(CHECKS)
	python3 flow/compare_model.py $(VIEWS) --checks $(CHECKS)
	python3 tests/cases/early_arc_altered.py $(VIEWS)/lichen_ss.lib $(VIEWS)/lichen_ss_early.lib $(CHECKS)/lichen_ss_early_altered.lib
	@if python3 flow/compare_model.py $(VIEWS) --checks $(CHECKS)/compare_early_altered --flat-from $(CHECKS) --corner ss \
			--early $(CHECKS)/lichen_ss_early_altered.lib > $(CHECKS)/compare_early_altered.log 2>&1; then \
		echo "compare-model: FAIL the figures passed with command_ready's late arc in the early model"; exit 1; \
	fi; \
	grep -q "^compare: FAIL ss command_ready clock_to_output_min" $(CHECKS)/compare_early_altered.log \
		|| { tail -20 $(CHECKS)/compare_early_altered.log; echo "compare-model: FAIL the check failed without naming command_ready"; exit 1; }; \
	grep "^compare: FAIL ss command_ready" $(CHECKS)/compare_early_altered.log; \
	echo "compare-model: the early model with command_ready's late arc fails as it must"

# Project checks beyond sign-off
.PHONY: spare-census sync-pairs scan-shift reset-sim reset-gate lane-clear clock-report gray-report clock-paths design-report hold-census repair-census eco-procs
CHECKS := build/checks

# Flush a pattern through every scan chain; SCAN_DESIGN may also name a netlist, such as final.v,
# and SCAN_CHAINS the chain list, which is otherwise read beside it
SCAN_DESIGN ?= $(BUILD)/global.odb
scan-shift:
	python3 tests/scan/scan_shift.py $(SCAN_DESIGN) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))

# No control output unknown after reset, in Icarus
reset-sim:
	python3 tests/reset_sim/run_reset_sim.py --out $(CHECKS)/reset_sim

# Proof that readout_valid's register is 0 in the cycle the core reset releases, which lets
# the timing models leave out the synchronizer's arc to that port; then the proof must fail on
# a readout without that clear and on a synchronizer whose second stage is a plain flop
reset-gate:
	@mkdir -p $(CHECKS)
	python3 tests/reset_gate/run_reset_gate.py
	python3 tests/cases/readout_no_valid_clear.py $(CHECKS)/readout_no_valid_clear.sv
	python3 tests/cases/reset_sync_no_stage2_clear.py $(CHECKS)/reset_sync_no_stage2_clear.sv
	@for case in "readout_no_valid_clear rtl/readout.sv readout_valid_q" "reset_sync_no_stage2_clear rtl/reset_sync.sv core_rst_n"; do \
		set -- $$case; \
		if python3 tests/reset_gate/run_reset_gate.py --replace $$2=$(CHECKS)/$$1.sv --out $(CHECKS)/reset_gate_$$1 > $(CHECKS)/reset_gate_$$1.log 2>&1; then \
			echo "reset-gate: FAIL the proof passed $$1"; exit 1; \
		fi; \
		grep -q "^reset-gate: proof failed assertion .*assert (!$$3)" $(CHECKS)/reset_gate_$$1.log \
			|| { tail -20 $(CHECKS)/reset_gate_$$1.log; echo "reset-gate: FAIL the proof of $$1 failed without a counterexample on $$3"; exit 1; }; \
		grep "^reset-gate: proof failed" $(CHECKS)/reset_gate_$$1.log; \
		echo "reset-gate: $$1 fails as it must"; \
	done

# Proof on the deskew alone that a lane's copy of its counts is 0 after every cycle of the
# lane clear, a header load in the same cycle included; then the proof must fail on a deskew
# whose header load wins over the clear
LANE_CLEAR := $(CHECKS)/lane_clear
lane-clear:
	@mkdir -p $(CHECKS)
	python3 tests/lane_clear/run_lane_clear.py --out $(LANE_CLEAR)
	python3 tests/cases/deskew_header_first.py $(CHECKS)/deskew_header_first.sv
	@if python3 tests/lane_clear/run_lane_clear.py --deskew $(CHECKS)/deskew_header_first.sv --out $(LANE_CLEAR)_deskew_header_first \
			> $(CHECKS)/lane_clear_deskew_header_first.log 2>&1; then \
		echo "lane-clear: FAIL the proof passed deskew_header_first"; exit 1; \
	fi; \
	grep -q "^lane-clear: proof FAIL$$" $(CHECKS)/lane_clear_deskew_header_first.log \
		&& grep -q "^lane-clear: proof failed assertion .*assert (copy_zero\[lane\]);" $(CHECKS)/lane_clear_deskew_header_first.log \
		|| { tail -20 $(CHECKS)/lane_clear_deskew_header_first.log; echo "lane-clear: FAIL the proof of deskew_header_first failed without a counterexample on copy_zero"; exit 1; }; \
	grep "^lane-clear: proof failed" $(CHECKS)/lane_clear_deskew_header_first.log; \
	echo "lane-clear: deskew_header_first fails as it must"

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

# Each clock's branches at SS, and the cells on its latest and earliest clock paths
clock-paths:
	@mkdir -p $(CHECKS)
	DATABASE=$(REPORT_ODB) SPEF=$(REPORT_SPEF) CORNER=ss $(OPENROAD) flow/clock_paths.tcl > $(CHECKS)/clock_paths.log 2>&1 \
		|| { tail -20 $(CHECKS)/clock_paths.log; exit 1; }
	@grep -E "^paths: ( ? ?[a-z])" $(CHECKS)/clock_paths.log

# Endpoints under a hold margin, by clocks and pin, as the tree stage's repair times them
CENSUS_DB ?= $(BUILD)/cts_tree.odb
CENSUS_MARGIN ?= 15
hold-census:
	@mkdir -p $(CHECKS)
	CENSUS_DB=$(CENSUS_DB) CENSUS_MARGIN=$(CENSUS_MARGIN) $(OPENROAD) flow/hold_census.tcl > $(CHECKS)/hold_census.log 2>&1 \
		|| { tail -20 $(CHECKS)/hold_census.log; exit 1; }
	@grep "^hold-census:" $(CHECKS)/hold_census.log

# Cells that each stage inserted, resized and swapped, and the endpoint and cause of every
# hold cell of the final database at FF, from the stage databases of a build
CENSUS_BUILD ?= $(BUILD)
repair-census:
	@mkdir -p $(CHECKS)/census
	CENSUS_BUILD=$(CENSUS_BUILD) CENSUS_OUT=$(CHECKS)/census $(OPENROAD) flow/repair_census.tcl > $(CHECKS)/census/repair_census.log 2>&1 \
		|| { tail -20 $(CHECKS)/census/repair_census.log; exit 1; }
	@grep "^census: [a-z]" $(CHECKS)/census/repair_census.log | grep -v "^census: move " | head -80

# ECO procedures on a router log that names a pin without access, and on moved cells
eco-procs:
	tclsh tests/eco/eco_procs_test.tcl

# Spare pool of a database against what global placement created, and the spare list; then
# the same census with spare group 5 removed, which must fail
SPARE_ODB ?= $(BUILD)/final.odb
SPARE_LIST ?= $(BUILD)/spares.csv
spare-census:
	@mkdir -p $(CHECKS)
	$(ODB_PYTHON) flow/spare_census.py $(SPARE_ODB) --created $(BUILD)/reports/spares_created.txt --list $(SPARE_LIST)
	$(ODB_PYTHON) tests/cases/spare_group_removed.py $(SPARE_ODB) $(CHECKS)/spare_group_removed.odb
	@if $(ODB_PYTHON) flow/spare_census.py $(CHECKS)/spare_group_removed.odb --created $(BUILD)/reports/spares_created.txt \
			> $(CHECKS)/spare_group_removed.log 2>&1; then \
		echo "spare-census: FAIL the census passed a database without spare group 5"; exit 1; \
	fi; \
	grep -q "^spares: FAIL .* created spares are not in the database: spare_g05_" $(CHECKS)/spare_group_removed.log \
		|| { tail -20 $(CHECKS)/spare_group_removed.log; echo "spare-census: FAIL the census failed without naming spare_g05_"; exit 1; }; \
	grep "^spares: FAIL" $(CHECKS)/spare_group_removed.log; \
	echo "spare-census: the database without spare group 5 fails as it must"

# Synchronizer pairs of a database, one corner a session: where the two stages sit, the
# cells and loads between them, and the timing from one to the other. Then the same report
# on a copy with one second stage moved away and a buffer between the stages of another
# pair, which must fail. SYNC_SPEF may be empty, to estimate parasitics before routing.
SYNC_ODB ?= $(BUILD)/final.odb
SYNC_SPEF ?= $(BUILD)/eco.spef
SYNC_LIST ?= $(BUILD)/reports/sync_pairs.txt
SYNC_REPORT := SPEF=$(SYNC_SPEF) SYNC_LIST=$(SYNC_LIST) $(OPENROAD) flow/sync_pair_report.tcl
sync-pairs: $(SYNC_ODB)
	@mkdir -p $(CHECKS)
	@status=0; for corner in ss ff; do \
		DATABASE=$(SYNC_ODB) CORNER=$$corner $(SYNC_REPORT) > $(CHECKS)/sync_pairs_$$corner.log 2>&1 || status=1; \
		grep -E "^(sync: (ss|ff) [0-9]+ pairs|sync: (ss|ff) (centres|stage)|sync: FAIL|SYNC PAIR|error)" $(CHECKS)/sync_pairs_$$corner.log; \
	done; \
	[ $$status -eq 0 ] || { echo "sync-pairs: FAIL, see $(CHECKS)/sync_pairs_ss.log and _ff.log"; exit 1; }
	$(ODB_PYTHON) tests/cases/sync_pair_apart.py $(SYNC_ODB) $(CHECKS)/sync_pair_apart.odb
	@if DATABASE=$(CHECKS)/sync_pair_apart.odb CORNER=ss $(SYNC_REPORT) > $(CHECKS)/sync_pair_apart.log 2>&1; then \
		echo "sync-pairs: FAIL the report passed a database with a pair apart and a pair buffered"; exit 1; \
	fi; \
	grep -q "^sync: FAIL u_lock_sync2.stage1_q.* stages apart" $(CHECKS)/sync_pair_apart.log \
		&& grep -q "^sync: FAIL u_buffer1.u_read_pointer_sync.stage1_q_n\[4\].* cells between the stages: sync_case_buffer" $(CHECKS)/sync_pair_apart.log \
		|| { tail -20 $(CHECKS)/sync_pair_apart.log; echo "sync-pairs: FAIL the report failed without naming both broken pairs"; exit 1; }; \
	grep "^sync: FAIL" $(CHECKS)/sync_pair_apart.log; \
	echo "sync-pairs: the database with a pair apart and a pair buffered fails as it must"

# Utilization and SLVT share
DESIGN_ODB ?= $(BUILD)/place.odb
design-report:
	$(ODB_PYTHON) flow/design_report.py $(DESIGN_ODB)

# Verification
.PHONY: test-model check-vectors core-path faults take-probe function model ci

# Reference model against hand-worked cases
test-model:
	/usr/bin/python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# The committed vectors are the generator's output
check-vectors:
	@mkdir -p build/vectors
	python3 model/gen_vectors.py --out build/vectors
	diff -r -q tb/vectors build/vectors

# Buffer read to bank write, at most 8 core cycles without contention
CORE_PATH := build/core_path
core-path:
	@mkdir -p $(CORE_PATH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module core_path_tb -Mdir $(CORE_PATH)/obj \
		tests/core_path/core_path_tb.sv $(RTL_FILES) macros/*.sv $(CELL_MODELS) -j $(THREADS) > $(CORE_PATH)/build.log 2>&1 \
		|| { tail -20 $(CORE_PATH)/build.log; exit 1; }
	$(CORE_PATH)/obj/Vcore_path_tb | tee $(CORE_PATH)/run.log
	grep -q "^CORE PATH PASS" $(CORE_PATH)/run.log

# Deskew, lane lock and power-up fault cases, each run from a zero start, and the power-up
# runs also from random register values
FAULTS := build/faults
FAULT_TESTS := release_lock_loss release_lane_reset relock crc_skew crc_saturated crc_lane_down crc_after_skip skip_back_to_back crc_lane_reset power_up
FAULT_SEEDS := 1 2 3 4 5 6 7 8
faults:
	@mkdir -p $(FAULTS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --top-module lichen_faults_tb -Mdir $(FAULTS)/obj \
		$(RTL_FILES) macros/*.sv $(CELL_MODELS) tests/faults/lichen_faults_tb.sv -j 4 > $(FAULTS)/build.log 2>&1 \
		|| { tail -20 $(FAULTS)/build.log; exit 1; }
	@status=0; \
	for test in $(FAULT_TESTS); do \
		log=$(FAULTS)/$$test.log; \
		$(FAULTS)/obj/Vlichen_faults_tb +test=$$test > $$log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "%Error" $$log; then echo "faults: $$test: PASS"; \
		else echo "faults: $$test: FAIL"; grep -E "ERROR|%Error" $$log | head -5; status=1; fi; \
	done; \
	for cycles in 8 400; do for seed in $(FAULT_SEEDS); do \
		log=$(FAULTS)/power_up_$${cycles}_$$seed.log; \
		$(FAULTS)/obj/Vlichen_faults_tb +test=power_up +reset_cycles=$$cycles +verilator+rand+reset+2 \
			+verilator+seed+$$seed > $$log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "%Error" $$log; then echo "faults: power_up random start $$seed, reset $$cycles cycles: PASS"; \
		else echo "faults: power_up random start $$seed, reset $$cycles cycles: FAIL"; grep -E "ERROR|%Error" $$log | head -3; status=1; fi; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "faults: FAIL, see $(FAULTS)/*.log"; exit 1; fi; \
	echo "faults: PASS"

# Allocator events that the review run reaches, counted by a probe bound into the allocator; outside CI.
# TAKE_PROBE_PART=+part=NAME runs one part of the review run.
TAKE_PROBE_PART ?=
take-probe:
	@mkdir -p build/take_probe
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module lichen_tb \
		-Mdir build/take_probe/obj $(RTL_FILES) macros/*.sv $(CELL_MODELS) tb/lichen_tb.sv tests/take_probe/take_probe.sv -j $(THREADS) \
		> build/take_probe/build.log 2>&1 || { tail -20 build/take_probe/build.log; exit 1; }
	build/take_probe/obj/Vlichen_tb +test=review $(TAKE_PROBE_PART) > build/take_probe/run.log
	grep -E "^(TAKE PROBE|BENCH)" build/take_probe/run.log
	grep -q "^BENCH PASS" build/take_probe/run.log
	grep -q "^TAKE PROBE PASS" build/take_probe/run.log

# Sign-off's lock, design, bench, coverage and mutant checks
FUNCTION_JOBS ?= 8
function:
	signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(FUNCTION_JOBS)

# Murphi models, outside CI
model:
	model/run_murphi.sh

# The test command of CI
ci:
	tests/run_ci.sh
