# Ventnor-AGU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN := ventnor_agu
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
VIEWS := $(BUILD)/views
OPENROAD := openroad -no_init -exit
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Each stage keeps a hash of what it reads, tools included, and runs again
# only when that hash changes. File dates play no part, so a fresh checkout
# over an existing build directory reruns nothing.
define update_hash
	@mkdir -p $(@D) $(LOGS)
	@{ yosys -V; openroad -version; echo $(FLOW_HOME); for file in $(1); do echo $$file; cat $$file; done; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/setup.tcl
SDC := constraints/$(DESIGN).func.sdc
FLOORPLAN_INPUTS := $(COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(SDC)
GLOBAL_PLACE_INPUTS := $(COMMON) flow/global_place.tcl flow/scan.tcl $(SDC)
PLACE_INPUTS := $(COMMON) flow/place.tcl flow/scan.tcl $(SDC)

.PHONY: all synth floorplan global_place place images ci-flow check-floorplan early clean FORCE \
	ci function formal test model doc-images scan cts route final views signoff signoff-base signoff-eco route-image eco eco-setup eco-hold spares check-spares doc-routed-image macro-hold \
	eco-rtl function-eco eco-functional eco-timing eco-route eco-final eco-views eco-check test-eco metal-trial macro-paths

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb images

# Synthesis
$(BUILD)/1_synth.hash: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	$(call update_hash,$(COMMON) flow/synth.tcl $(RTL_FILES))

# ABC writes its scratch files under TMPDIR
$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log
	@grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/1_synth.stat | head -1

# Floorplan, scan flops, grid and pins
$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call update_hash,$< $(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Global placement, stitching and legalization
$(BUILD)/3_1_global_place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call update_hash,$< $(GLOBAL_PLACE_INPUTS))

$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.hash
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

# Timing-driven placement, setup repair and detailed placement
$(BUILD)/3_place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call update_hash,$< $(PLACE_INPUTS))

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Clock trees, macro clock hookup and repair after the tree
$(BUILD)/4_cts.hash: $(BUILD)/3_place.odb FORCE
	$(call update_hash,$< $(COMMON) flow/cts.tcl flow/scan.tcl flow/scan_reorder.tcl $(SDC))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Global route and repair on its parasitics
$(BUILD)/5_1_global_route.hash: $(BUILD)/4_cts.odb FORCE
	$(call update_hash,$< $(COMMON) flow/global_route.tcl $(SDC))

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.hash
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

# Detailed route
$(BUILD)/5_route.hash: $(BUILD)/5_1_global_route.odb FORCE
	$(call update_hash,$< $(COMMON) flow/route.tcl $(SDC))

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# Timing ECO by flavour swaps on the routed database
ECO_SWAP := flow/eco.tcl flow/eco_apply.tcl flow/eco_swap_names.tcl flow/net_names.tcl
$(BUILD)/5_2_eco.hash: $(BUILD)/5_route.odb FORCE
	$(call update_hash,$< $(COMMON) $(ECO_SWAP) $(SDC))

$(BUILD)/5_2_eco.odb: $(BUILD)/5_2_eco.hash
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(LOGS)/5_2_eco_apply.log

# Hold delay cells on the routed database, placed and routed incrementally
ECO_ROUTE := flow/eco_route.tcl flow/eco_route_scratch.tcl

$(BUILD)/5_2_eco_setup.hash: $(BUILD)/5_2_eco.odb FORCE
	$(call update_hash,$< $(BUILD)/5_2_eco.spef $(COMMON) flow/eco_setup.tcl $(ECO_ROUTE) flow/net_names.tcl $(SDC))

$(BUILD)/5_2_eco_setup.odb: $(BUILD)/5_2_eco_setup.hash
	$(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(LOGS)/5_2_eco_setup.log

$(BUILD)/5_3_eco_hold.hash: $(BUILD)/5_2_eco_setup.odb FORCE
	$(call update_hash,$< $(BUILD)/5_2_eco_setup.spef $(COMMON) flow/eco_hold.tcl $(ECO_ROUTE) flow/net_names.tcl $(SDC))

$(BUILD)/5_3_eco_hold.odb: $(BUILD)/5_3_eco_hold.hash
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/5_3_eco_hold.log

# Spare cells in free sites of the routed base, tie nets routed incrementally
$(BUILD)/5_4_spares.hash: $(BUILD)/5_3_eco_hold.odb FORCE
	$(call update_hash,$< $(BUILD)/5_3_eco_hold.spef $(COMMON) flow/spares.tcl $(ECO_ROUTE) flow/net_names.tcl $(SDC))

$(BUILD)/5_4_spares.odb: $(BUILD)/5_4_spares.hash
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/5_4_spares.log

# Filler, final database, netlist, DEF and parasitics
$(BUILD)/6_final.hash: $(BUILD)/5_4_spares.odb FORCE
	$(call update_hash,$< $(COMMON) flow/finish.tcl $(ECO_ROUTE) $(SDC))

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS, the macros left as black boxes, for the base and for a revision
# The hash is kept, or make would delete it as an intermediate file and
# stream the GDS again on every run.
.PRECIOUS: %/6_final_gds.hash
%/6_final_gds.hash: %/6_final.odb FORCE
	$(call update_hash,$*/6_final.def flow/stream.py)

%/6_final.gds: %/6_final_gds.hash
	klayout -b -r flow/stream.py -rd def_file=$*/6_final.def -rd gds_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $*/logs/6_gds.log

# Hand-off views, one corner a session
# The SS session writes the Liberty, SPEF, SDC and the LEF abstract, the TT
# and FF sessions their own Liberty and SPEF, and the shift session the shift
# SDC.
VIEW_INPUTS := flow/views.tcl $(SDC) constraints/$(DESIGN).shift.sdc

$(VIEWS)/%.hash: $(BUILD)/6_final.odb FORCE
	$(call update_hash,$< $(VIEW_INPUTS))

$(VIEWS)/$(DESIGN).ss.lib: $(VIEWS)/ss.hash
	VIEW_CORNER=ss VIEW_MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_ss.log

$(VIEWS)/$(DESIGN).ff.lib: $(VIEWS)/ff.hash
	VIEW_CORNER=ff VIEW_MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_ff.log

$(VIEWS)/$(DESIGN).tt.lib: $(VIEWS)/tt.hash
	VIEW_CORNER=tt VIEW_MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_tt.log

$(VIEWS)/$(DESIGN).shift.sdc: $(VIEWS)/shift.hash
	VIEW_CORNER=ss VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_shift.log

# Routed layout picture
route-image: $(REPORTS)/6_final.png

$(REPORTS)/6_final.png: $(BUILD)/6_final.odb flow/route_image.tcl
	timeout 600 xvfb-run -a openroad -no_init -no_settings -exit -gui flow/route_image.tcl 2>&1 | tee $(LOGS)/route_image.log
	@test -s $@
views: $(VIEWS)/$(DESIGN).ss.lib $(VIEWS)/$(DESIGN).tt.lib $(VIEWS)/$(DESIGN).ff.lib $(VIEWS)/$(DESIGN).shift.sdc

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
eco-setup: $(BUILD)/5_2_eco_setup.odb
eco-hold: $(BUILD)/5_3_eco_hold.odb
spares: $(BUILD)/5_4_spares.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# Sign-off: the command on every level, then the project's own checks
# signoff-base judges the base revision and signoff-eco the revision with both
# ECOs, each on its own. signoff builds the base to its views, then runs the
# base's sign-off beside the revision's routed stages, and the revision's
# sign-off after them. Every check runs, whatever the ones before it found;
# a target fails at the end if any of them failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_JOBS ?= 6
signoff:
	$(MAKE) final views
	status=0; \
	$(MAKE) signoff-base > build/signoff_base_make.log 2>&1 & base_job=$$!; \
	$(MAKE) signoff-eco || status=1; \
	wait $$base_job || status=1; \
	cat build/signoff_base_make.log; \
	exit $$status

signoff-base: final views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_base.log 2>&1 & base_job=$$!; \
	tests/scan/run.sh $(BUILD)/6_final.odb || status=1; \
	tests/xcheck/run.sh || status=1; \
	tests/load_rate/run.sh || status=1; \
	tests/targets/run.sh || status=1; \
	tests/formal/run.sh || status=1; \
	CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(OPENROAD) scripts/macro_pin_hold.tcl || status=1; \
	$(MAKE) check-spares || status=1; \
	wait $$base_job || status=1; \
	cat build/signoff_base.log; \
	python3 scripts/check_targets.py --def $(BUILD)/6_final.def --lef $(VIEWS)/$(DESIGN).lef \
		--report build/signoff/$(DESIGN)/report.json || status=1; \
	exit $$status

signoff-eco: eco-final eco-views
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_eco.log 2>&1 & eco_job=$$!; \
	$(MAKE) eco-check test-eco || status=1; \
	wait $$eco_job || status=1; \
	cat build/signoff_eco.log; \
	python3 scripts/check_targets.py --def $(ECO_BUILD)/6_final.def --lef $(ECO_VIEWS)/$(DESIGN).lef \
		--report build/signoff/$(DESIGN)_eco/report.json || status=1; \
	exit $$status

# Spare cells of both final databases against the spare list, and the
# check's own bad copies
SPARE_LIST := eco/spares.tsv

check-spares: $(BUILD)/6_final.odb
	status=0; \
	SPARE_DB=$< SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl 2>&1 \
		| tee $(LOGS)/check_spares.log || status=1; \
	cmp $(BUILD)/spares.tsv $(SPARE_LIST) || { echo "$(SPARE_LIST) differs from the flow's list"; status=1; }; \
	SPARE_DB=$< SPARE_LIST=$(SPARE_LIST) tests/spares/run.sh || status=1; \
	exit $$status

# Hold slack at every macro input pin of the final database, at FF
macro-hold: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/macro_pin_hold.tcl

# Setup at SS and hold at FF of the macro-launched paths and the macro input
# pins, in both modes, on the final database of PATHS_BUILD (the base's or
# the revision's folder)
PATHS_BUILD ?= $(BUILD)
macro-paths: $(PATHS_BUILD)/6_final.odb
	@mkdir -p $(PATHS_BUILD)/reports
	for mode in func shift; do for corner in ss ff; do \
		PATHS_DB=$(PATHS_BUILD)/6_final.odb PATHS_SPEF=$(PATHS_BUILD)/6_final.spef PATHS_MODE=$$mode PATHS_CORNER=$$corner \
			PATHS_OUT=$(PATHS_BUILD)/reports/macro_paths.$$mode.$$corner.rpt $(OPENROAD) scripts/macro_paths.tcl \
			2>&1 | tail -1; \
	done; done

# Layout picture and congestion map
images: $(REPORTS)/3_place.png

$(REPORTS)/3_place.png: $(BUILD)/3_place.odb flow/images.tcl
	timeout 600 xvfb-run -a openroad -no_init -no_settings -exit -gui flow/images.tcl 2>&1 | tee $(LOGS)/images.log
	@test -s $@

# Pictures for the README, copied from the latest placement
doc-images: images
	mkdir -p doc/images
	cp $(REPORTS)/3_place.png doc/images/placed.png
	cp $(REPORTS)/3_place_rudy.png doc/images/placed_rudy.png

doc-routed-image: route-image
	mkdir -p doc/images
	cp $(REPORTS)/6_final.png doc/images/routed.png

# CI: through global placement, then the floorplan check and early sign-off
CHECK_DB ?= $(BUILD)/3_1_global_place.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(BUILD)/3_1_global_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

ci-flow: global_place
	$(MAKE) check-floorplan
	$(MAKE) early

# Function checks: lock, design, bench, coverage and mutants in sign-off
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# The same checks on the RTL with both functional ECOs
function-eco: eco-rtl
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_eco

# The project's own tests
test:
	tests/xcheck/run.sh
	tests/load_rate/run.sh
	tests/targets/run.sh

# Scan shift through every chain of a placed or routed database
SCAN_DB ?= $(BUILD)/3_place.odb

scan: $(SCAN_DB)
	tests/scan/run.sh $(SCAN_DB)

# Protocol models, outside CI
model:
	model/murphi/run.sh
	python3 model/load_rate.py

# Equivalence proofs of the mutants that no bench can catch
formal:
	tests/formal/run.sh

# CI: the function checks and the mutant proofs beside the flow to global placement
ci:
	@mkdir -p build
	$(MAKE) function > build/ci_function.log 2>&1 & function_job=$$!; \
	$(MAKE) function-eco > build/ci_function_eco.log 2>&1 & function_eco_job=$$!; \
	$(MAKE) formal > build/ci_formal.log 2>&1 & formal_job=$$!; \
	$(MAKE) ci-flow test test-eco; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	wait $$function_eco_job; function_eco_status=$$?; \
	wait $$formal_job; formal_status=$$?; \
	tail -n 3 build/ci_function.log; \
	tail -n 3 build/ci_function_eco.log; \
	cat build/ci_formal.log; \
	test $$flow_status -eq 0 -a $$function_status -eq 0 -a $$function_eco_status -eq 0 -a $$formal_status -eq 0

# Functional ECOs: the frozen RTL, testbench and model copied and patched
# The copy's design.json names the patched files and adds the ECO's own bench
# run. JSON has no comments, so the note that make wrote it is in the sources.
ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_RUNS := +test=starve

eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.v tb/*.sv model/*.py)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/model
	cp -r rtl tb $(ECO_DIR)
	cp model/*.py $(ECO_DIR)/model
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < $$patch; done
	for file in $$(cd $(ECO_DIR) && ls rtl/*.v tb/*.sv model/*.py); do \
		sources="$$file$$({ grep -l "^+++ b/$$file" $(ECO_PATCHES) || true; } | sed 's/^/ and /' | tr -d '\n')"; \
		case $$file in *.py) mark="#";; *) mark="//";; esac; \
		line=1; head -n 1 $(ECO_DIR)/$$file | grep -q '^#!' && line=2; \
		sed -i "$${line}i $$mark Written by make eco-rtl from $$sources" $(ECO_DIR)/$$file; \
	done
	python3 -c 'import json; \
	design = json.load(open("design.json")); \
	design["files"] = ["$(ECO_DIR)/" + name for name in design["files"]]; \
	design["bench"]["files"] = ["$(ECO_DIR)/" + name for name in design["bench"]["files"]]; \
	design["bench"]["plusargs"] += "$(ECO_RUNS)".split(","); \
	design["model"] = "$(ECO_DIR)/" + design["model"]; \
	json.dump(design, open("$@", "w"), indent=1)'

# Functional ECOs on the routed base database
# The patched RTL is synthesised with the flow's settings and the ECO signals
# kept as nets, and the base RTL as generic gates with the same nets, for the
# search of the nets that carry their old functions. The base database is
# named, not a prerequisite, so that no stage of the base flow runs again,
# but its content is part of the functional stage's hash. Every stage of the
# revision runs again only when the hash of what it reads changes, as in the
# base flow.
ECO_BUILD := build/$(DESIGN)_eco
ECO_BASE := $(BUILD)/6_final.odb
ECO_STAGE := 5_3_eco_functional
ECO_SPARES = $(dir $(ECO_BASE))spares.tsv
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

$(ECO_BUILD)/1_synth.hash: $(ECO_DIR)/design.json FORCE
	$(call update_hash,$< $(ECO_RTL_FILES) $(COMMON) flow/eco_synth.tcl flow/eco_signals.tcl)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	@mkdir -p $(ECO_BUILD)/logs
	TMPDIR=/tmp RTL_FILES="$(ECO_RTL_FILES)" yosys -q -c flow/eco_synth.tcl -l $(ECO_BUILD)/logs/1_synth.log

$(ECO_BUILD)/base_reference.hash: FORCE
	$(call update_hash,design.json $(RTL_FILES) $(COMMON) flow/eco_reference.tcl flow/eco_signals.tcl)

$(ECO_BUILD)/base_reference.v: $(ECO_BUILD)/base_reference.hash
	@mkdir -p $(ECO_BUILD)/logs
	TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" yosys -q -c flow/eco_reference.tcl -l $(ECO_BUILD)/logs/base_reference.log

$(ECO_BUILD)/$(ECO_STAGE).hash: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/base_reference.v FORCE
	@test -f $(ECO_BASE) || { echo "no base database $(ECO_BASE)"; exit 1; }
	$(call update_hash,$(filter-out FORCE,$^) $(ECO_BASE) $(COMMON) flow/eco_functional.tcl flow/eco_signals.tcl scripts/eco_patch.py $(ECO_SPARES))

$(ECO_BUILD)/$(ECO_STAGE).odb: $(ECO_BUILD)/$(ECO_STAGE).hash
	ECO_BASE=$(ECO_BASE) ECO_SPARES=$(ECO_SPARES) $(OPENROAD) flow/eco_functional.tcl 2>&1 | tee $(ECO_BUILD)/logs/$(ECO_STAGE).log

# Set and mask paths of the base and of the ECO database, on placement parasitics
$(ECO_BUILD)/reports/base_timing.rpt: flow/eco_timing.tcl $(SDC)
	@mkdir -p $(@D)
	TIMING_DB=$(ECO_BASE) TIMING_REPORT=$@ $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/logs/base_timing.log

$(ECO_BUILD)/reports/$(ECO_STAGE)_timing.rpt: $(ECO_BUILD)/$(ECO_STAGE).odb flow/eco_timing.tcl $(SDC)
	TIMING_DB=$< TIMING_REPORT=$@ $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/logs/$(ECO_STAGE)_timing.log

eco-functional: $(ECO_BUILD)/$(ECO_STAGE).odb

eco-timing: $(ECO_BUILD)/reports/base_timing.rpt $(ECO_BUILD)/reports/$(ECO_STAGE)_timing.rpt

# Routing of the revision: the changed nets first, then hold cells on the new
# connections, each routed with every other wire held
$(ECO_BUILD)/5_4_eco_route_nets.hash: $(ECO_BUILD)/$(ECO_STAGE).odb FORCE
	$(call update_hash,$< $(ECO_BUILD)/$(ECO_STAGE)_nets.txt $(ECO_BUILD)/base_locations.txt $(COMMON) \
		flow/eco_functional_route.tcl flow/clock_paths.tcl flow/eco_keep.tcl $(ECO_ROUTE) $(SDC))

$(ECO_BUILD)/5_4_eco_route_nets.odb: $(ECO_BUILD)/5_4_eco_route_nets.hash
	$(OPENROAD) flow/eco_functional_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/5_4_eco_route_nets.log

$(ECO_BUILD)/5_4_eco_route.hash: $(ECO_BUILD)/5_4_eco_route_nets.odb FORCE
	$(call update_hash,$< $(ECO_BUILD)/5_4_eco_route_nets.spef $(COMMON) flow/eco_functional_hold.tcl flow/clock_paths.tcl flow/eco_keep.tcl $(ECO_ROUTE) \
		flow/net_names.tcl $(SDC))

$(ECO_BUILD)/5_4_eco_route.odb: $(ECO_BUILD)/5_4_eco_route.hash
	$(OPENROAD) flow/eco_functional_hold.tcl 2>&1 | tee $(ECO_BUILD)/logs/5_4_eco_route.log

# Flavour swaps on the revision's extracted wires, as in the base
$(ECO_BUILD)/5_5_eco_swap.hash: $(ECO_BUILD)/5_4_eco_route.odb FORCE
	$(call update_hash,$< $(COMMON) $(ECO_SWAP) $(SDC))

$(ECO_BUILD)/5_5_eco_swap.odb: $(ECO_BUILD)/5_5_eco_swap.hash
	ECO_SWAP_DIR=$(ECO_BUILD) ECO_SWAP_FROM=5_4_eco_route ECO_SWAP_STAGE=5_5_eco_swap $(OPENROAD) flow/eco.tcl 2>&1 \
		| tee $(ECO_BUILD)/logs/5_5_eco_swap.log
	ECO_SWAP_DIR=$(ECO_BUILD) ECO_SWAP_FROM=5_4_eco_route ECO_SWAP_STAGE=5_5_eco_swap $(OPENROAD) flow/eco_apply.tcl 2>&1 \
		| tee $(ECO_BUILD)/logs/5_5_eco_swap_apply.log

# Finish and views of the revision
# flow/finish.tcl and flow/views.tcl name the base's folder and stage. They
# run unchanged from a folder whose build/$(DESIGN) holds links to the
# revision's files, so that the base's stage hashes stay valid. The router
# reports of both revision routes stand in for those of the base.
ECO_RUN := $(ECO_BUILD)/run
ECO_LINKS := $(ECO_RUN)/$(BUILD)
ECO_VIEWS := $(ECO_BUILD)/views

$(ECO_BUILD)/6_final.hash: $(ECO_BUILD)/5_5_eco_swap.odb FORCE
	$(call update_hash,$< $(COMMON) flow/finish.tcl $(ECO_ROUTE) $(SDC))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.hash
	rm -rf $(ECO_RUN)
	mkdir -p $(ECO_LINKS)/reports $(ECO_VIEWS)
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(ECO_RUN)
	ln -s $(CURDIR)/$(ECO_BUILD)/5_5_eco_swap.odb $(ECO_LINKS)/5_4_spares.odb
	ln -s $(CURDIR)/$(ECO_BUILD)/reports/5_4_eco_route_nets_drc.rpt $(CURDIR)/$(ECO_BUILD)/reports/5_4_eco_route_drc.rpt \
		$(ECO_LINKS)/reports
	cd $(ECO_RUN) && FINISH_ROUTES="5_4_eco_route_nets 5_4_eco_route" $(OPENROAD) flow/finish.tcl 2>&1 \
		| tee $(CURDIR)/$(ECO_BUILD)/logs/6_final.log
	mv $(addprefix $(ECO_LINKS)/6_final.,odb def v spef) $(ECO_BUILD)
	mv $(ECO_LINKS)/reports/6_final.rpt $(ECO_BUILD)/reports
	ln -s $(CURDIR)/$@ $(ECO_LINKS)/6_final.odb
	ln -s $(CURDIR)/$(ECO_VIEWS) $(ECO_LINKS)/views

$(ECO_VIEWS)/%.hash: $(ECO_BUILD)/6_final.odb FORCE
	$(call update_hash,$< $(VIEW_INPUTS))

$(ECO_VIEWS)/$(DESIGN).%.lib: $(ECO_VIEWS)/%.hash
	cd $(ECO_RUN) && VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD) flow/views.tcl 2>&1 \
		| tee $(CURDIR)/$(ECO_BUILD)/logs/views_$*.log

$(ECO_VIEWS)/$(DESIGN).shift.sdc: $(ECO_VIEWS)/shift.hash
	cd $(ECO_RUN) && VIEW_CORNER=ss VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 \
		| tee $(CURDIR)/$(ECO_BUILD)/logs/views_shift.log

# The project's own checks of the revision: moves, new flops, chains and scan shift
eco-check: $(ECO_BUILD)/6_final.odb
	status=0; \
	BASE_DB=$(ECO_BASE) REVISION_DB=$< $(OPENROAD) scripts/check_revision.tcl 2>&1 \
		| tee $(ECO_BUILD)/logs/check_revision.log || status=1; \
	SPARE_DB=$< SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl 2>&1 \
		| tee $(ECO_BUILD)/logs/check_spares.log || status=1; \
	SCAN_OUT=build/scan_eco tests/scan/run.sh $< || status=1; \
	exit $$status

# Metal-only trial on the base: spares rewired by flow/eco_metal.tcl from the
# edit list METAL_EDIT into build/ventnor_agu_metal, then the metal-only check
# against the base's final database, the revision check (macros, supply and
# clock-path wiring, chains) and the metal-only check's bad copies. It is no
# part of signoff: the base and its revision are signed off without it.
METAL_BUILD := build/$(DESIGN)_metal
METAL_EDIT ?= tests/cases/metal_trial.tsv

metal-trial: $(BUILD)/6_final.odb
	@mkdir -p $(METAL_BUILD)/logs
	METAL_EDIT=$(METAL_EDIT) $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(METAL_BUILD)/logs/5_5_metal.log
	status=0; \
	METAL_EDIT=$(METAL_EDIT) $(OPENROAD) scripts/check_metal_only.tcl 2>&1 \
		| tee $(METAL_BUILD)/logs/check_metal_only.log || status=1; \
	BASE_DB=$(BUILD)/6_final.odb REVISION_DB=$(METAL_BUILD)/5_5_metal.odb $(OPENROAD) \
		scripts/check_revision.tcl 2>&1 | tee $(METAL_BUILD)/logs/check_revision.log || status=1; \
	METAL_EDIT=$(METAL_EDIT) tests/metal/run.sh || status=1; \
	exit $$status

# Load rate of the patched RTL
test-eco: eco-rtl
	tests/load_rate/run.sh $(ECO_DIR)/design.json

eco-route: $(ECO_BUILD)/5_4_eco_route.odb
eco-final: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds
eco-views: $(addprefix $(ECO_VIEWS)/$(DESIGN).,ss.lib tt.lib ff.lib shift.sdc)

clean:
	rm -rf $(BUILD)

FORCE:
