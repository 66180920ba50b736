DESIGN := pulse_compressor
BUILD := build/$(DESIGN)
KIT := build/kit
# One thread count for every stage: the placer, router and repairs give results that
# depend on it, so it goes into each layout stage's stamp as well.
THREADS ?= 12
TWIDDLE_WIDTH ?= 10
CLOCK_PERIOD := 9.524

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Sources
# design.json names the RTL once it exists, and rtl/ stands in before that.
RTL_FILES := $(shell if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.sv; fi)
SRAM_WRAPPERS := $(wildcard rtl/sram_*.sv)

OPENROAD := openroad -exit -no_splash
STAGE_ENV := OUT=$(BUILD) THREADS=$(THREADS)

# Content stamps
# Each stage depends on a stamp that holds the hash of its inputs' content and settings.
# The stamp is rewritten only when the hash changes, so a stage is redone when what it
# reads changes, never merely because a file was touched or rebuilt the same.
define stamp
$(BUILD)/stamps/$(1): $(3) FORCE
	@mkdir -p $$(@D) $(BUILD)/logs
	@{ echo '$(2)'; cat $(3) | sha256sum; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,kit,,flow/kit.sh flow/withdrawn_memories.txt $(SRAM_WRAPPERS)))
$(eval $(call stamp,synth,$(TWIDDLE_WIDTH) $(CLOCK_PERIOD) $(RTL_FILES),flow/synth.tcl flow/buffers.v $(RTL_FILES) $(KIT)/memories.txt $(KIT)/macros.txt))
$(eval $(call stamp,floorplan,$(THREADS),flow/common.tcl flow/floorplan.tcl constraints/pin_order.tcl constraints/func.sdc $(BUILD)/synth.v))
$(eval $(call stamp,pdn,$(THREADS),flow/common.tcl flow/pdn.tcl $(BUILD)/floorplan.odb))
$(eval $(call stamp,place,$(THREADS),flow/common.tcl flow/place.tcl flow/scan.tcl constraints/func.sdc $(BUILD)/pdn.odb))
$(eval $(call stamp,cts,$(THREADS),flow/common.tcl flow/cts.tcl constraints/func.sdc $(BUILD)/place.odb))
$(eval $(call stamp,route,$(THREADS),flow/common.tcl flow/routing_layers.tcl flow/route.tcl constraints/func.sdc $(BUILD)/cts.odb))
$(eval $(call stamp,eco,$(THREADS),flow/common.tcl flow/routing_layers.tcl flow/extract.tcl flow/eco.tcl flow/eco_reroute.tcl scripts/spef_opens.py constraints/func.sdc $(BUILD)/final.odb))
$(eval $(call stamp,gds,,scripts/stream_gds.py $(BUILD)/eco.odb))
$(eval $(call stamp,views,$(THREADS),flow/common.tcl flow/views.tcl flow/obstruct_outline.py constraints/func.sdc constraints/shift.sdc flow/withdrawn_memories.txt $(KIT)/memories.txt $(BUILD)/eco.odb))

# Stages
.PHONY: all kit memcheck synth floorplan pdn place cts route eco gds views check-views test-views power-sources picture final-picture check-floorplan ci-flow clean FORCE

all: place

kit: $(KIT)/memories.txt
$(KIT)/memories.txt: $(BUILD)/stamps/kit
	sh flow/kit.sh 2>&1 | tee $(BUILD)/logs/kit.log

memcheck: kit
	scripts/check_memory_set.sh

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/stamps/synth
	TOP=$(DESIGN) OUT=$(BUILD) TWIDDLE_WIDTH=$(TWIDDLE_WIDTH) CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl
	cat $(BUILD)/synth_cells.rpt

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

place: $(BUILD)/place.odb $(BUILD)/place.png
$(BUILD)/place.odb: $(BUILD)/stamps/place
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.odb scripts/layout_picture.py
	openroad -python scripts/layout_picture.py $(BUILD)/place.odb $@ 2>&1 | tee $(BUILD)/logs/picture.log
	test -s $@

# The README's picture, of the final database
final-picture: $(BUILD)/eco.png
$(BUILD)/eco.png: $(BUILD)/eco.odb scripts/layout_picture.py
	openroad -python scripts/layout_picture.py $(BUILD)/eco.odb $@ 2>&1 | tee $(BUILD)/logs/final_picture.log
	test -s $@

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
	CLOCK_ODB=$@ $(STAGE_ENV) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report_cts.log

route: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/stamps/route
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

# Timing ECO on the routed database, on parasitics extracted in a session of its own
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	DB=$(BUILD)/final.odb NAME=routed $(STAGE_ENV) $(OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(BUILD)/logs/extract_routed.log
	ECO_INPUT=$(BUILD)/final.odb ECO_PARASITICS=routed ECO_OUTPUT=eco \
	  $(STAGE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log
	DB=$@ NAME=eco $(STAGE_ENV) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_eco.log
	status=0; python3 scripts/spef_opens.py $(BUILD)/eco_slow.spef $(BUILD)/eco_opens.txt || status=$$?; \
	if [ $$status = 1 ]; then \
	  ECO_DATABASE=$@ ECO_OPENS=$(BUILD)/eco_opens.txt $(STAGE_ENV) $(OPENROAD) flow/eco_reroute.tcl 2>&1 | \
	    tee $(BUILD)/logs/eco_reroute.log; \
	  DB=$@ NAME=eco $(STAGE_ENV) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_reroute.log; \
	  python3 scripts/spef_opens.py $(BUILD)/eco_slow.spef; \
	elif [ $$status != 0 ]; then exit $$status; fi

gds: $(BUILD)/views/pulse_compressor.gds
$(BUILD)/views/pulse_compressor.gds: $(BUILD)/stamps/gds
	mkdir -p $(@D)
	DEF=$(BUILD)/eco.def GDS=$@ klayout -b -r scripts/stream_gds.py 2>&1 | tee $(BUILD)/logs/gds.log
	test -s $@

# Hand-off views
# Each corner's parasitics and timing model come from a session of its own, then each
# mode's constraints from one that reads all three corners' parasitics, and last the
# abstract, netlist, pin order and memory list. The constraints of both modes replace
# the single file of earlier builds, which is removed.
views: $(BUILD)/views/pulse_compressor.lef
$(BUILD)/views/pulse_compressor.lef: $(BUILD)/stamps/views
	rm -f $(BUILD)/views/pulse_compressor.sdc
	for corner in slow typ fast; do \
	  CORNER=$$corner $(STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$$corner.log; \
	done
	for mode in func shift; do \
	  MODE=$$mode $(STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$$mode.log; \
	done
	$(STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views.log
	python3 flow/obstruct_outline.py $@
	cp $(BUILD)/scan_chains.txt $(BUILD)/views/pulse_compressor_scan_chains.txt

# The views against each other, and each corner's timing model against the block's own
# timing of the same ports
check-views:
	python3 scripts/check_views.py --build $(BUILD) --kit $(KIT) --whole-outline 2>&1 | \
	  tee $(BUILD)/logs/check_views.log

# The views check fails on each bad input of tests/cases, and passes the stub block they
# are derived from. The list with a withdrawn shape is made here from the withdrawn list,
# since no committed file may name that shape, and each stub model gets a views folder
# of its own, with the names that the check looks for.
VIEWS_STUB := --lef tests/cases/views_stub.lef --netlist tests/cases/views_stub.v \
  --pins tests/cases/views_stub_pins.csv --def tests/cases/views_stub.def \
  --memories tests/cases/views_stub_memories.txt \
  --kit-memories tests/cases/views_stub_kit_memories.txt --only lef,pins,memories
VIEWS_STUB_TIMING := --netlist tests/cases/views_stub.v --sdc tests/cases/views_stub.sdc \
  --kit $(KIT) --only liberty --corners slow
test-views: $(KIT)/memories.txt
	work=$$(mktemp -d); \
	{ cat tests/cases/views_stub_memories.txt; sed 's/$$/,withdrawn,0/' flow/withdrawn_memories.txt; } \
	  >$$work/memories_left_out.txt; \
	{ cat tests/cases/views_stub_memories.txt; sed 's/$$/,no,0/' flow/withdrawn_memories.txt; } \
	  >$$work/memories_withdrawn.txt; \
	python3 scripts/check_views.py $(VIEWS_STUB) --memories $$work/memories_left_out.txt; \
	for model in views_stub_model views_stub_model_shifted; do \
	  mkdir $$work/$$model; \
	  cp tests/cases/$$model.lib $$work/$$model/views_stub_slow_1p08V_125C.lib; \
	  cp tests/cases/views_stub.spef $$work/$$model/views_stub_slow_1p08V_125C.spef; \
	done; \
	python3 scripts/check_views.py $(VIEWS_STUB_TIMING) --views $$work/views_stub_model \
	  --work $$work/sessions; \
	expect_failure() { \
	  item=$$1; shift; status=0; \
	  python3 scripts/check_views.py $(VIEWS_STUB) "$$@" >$$work/output || status=$$?; \
	  grep "^FAIL $$item:" $$work/output || { cat $$work/output; echo "test-views: no FAIL of $$item"; exit 1; }; \
	  test $$status = 1 || { echo "test-views: exit status $$status"; exit 1; }; \
	}; \
	expect_failure "lef size" --lef tests/cases/views_size.lef; \
	expect_failure "lef TopMetal2" --lef tests/cases/views_topmetal2.lef; \
	expect_failure "lef ports" --lef tests/cases/views_missing_pin.lef; \
	expect_failure "lef pin placement" --lef tests/cases/views_pin_layer.lef; \
	expect_failure "lef obstructions" --lef tests/cases/views_obstruction.lef; \
	python3 scripts/check_views.py $(VIEWS_STUB) --memories $$work/memories_left_out.txt --whole-outline; \
	python3 scripts/check_views.py $(VIEWS_STUB) --memories $$work/memories_left_out.txt \
	  --lef tests/cases/views_core_obstruction.lef; \
	expect_failure "lef obstructions" --lef tests/cases/views_core_obstruction.lef --whole-outline; \
	expect_failure "pin order file" --pins tests/cases/views_pins_order.csv; \
	expect_failure "memory list shapes" --memories tests/cases/views_memories_unlisted.txt; \
	expect_failure "memory list withdrawn shapes" --memories $$work/memories_withdrawn.txt; \
	expect_failure "lef" --lef tests/cases/views_polygon.lef; \
	expect_failure "liberty slow setup" $(VIEWS_STUB_TIMING) --views $$work/views_stub_model_shifted \
	  --work $$work/sessions; \
	rm -r $$work

# Power feed points for sign-off, generated from the grid and committed
power-sources: $(BUILD)/pdn.odb
	DATABASE=$< SOURCES=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# Checks
check-scan: $(BUILD)/place.odb
	BUILD=$(BUILD) scripts/scan_shift_sim.sh

x-check:
	WORK=$(BUILD)/xcheck scripts/x_check.sh

check-floorplan: $(BUILD)/place.odb
	$(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Continuous integration
# The memory-set check runs again at the end, over the netlist and databases just built.
ci-flow: memcheck
	$(MAKE) place
	$(MAKE) check-floorplan
	scripts/check_memory_set.sh

clean:
	rm -rf $(BUILD) $(KIT)

# Verification
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: bench model check-model early ci test-opens test-memset

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

check-model:
	python3 model/make_cases.py --check
	python3 model/check_model.py

model:
	sh model/run_models.sh $(BUILD)/model

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb

# Sign-off
# A clean build to GDS and views, then the command and the project's own checks on the
# final database. Every check runs, and a missing one fails.
OWN_CHECKS := scripts/scan_shift_sim.sh scripts/x_check.sh scripts/check_memory_set.sh \
  scripts/clock_report.tcl scripts/check_floorplan.tcl scripts/check_views.py

# signoff-checks does the same on the build as it stands, which make brings up to date
# stage by stage; the record of the run goes to runs/signoff.csv.
SIGNOFF_CORES ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-checks release
signoff:
	$(MAKE) clean
	$(MAKE) signoff-checks

# Release: the same from a clean build, with sign-off's release bars. A release run
# compares its figures with the committed runs/signoff.csv and may not write it, so the
# record comes from an earlier make signoff on the same commit's design.
release:
	$(MAKE) clean
	$(MAKE) signoff-checks SIGNOFF_FLAGS=--release SIGNOFF_RECORD=

signoff-checks:
	$(MAKE) gds views
	for check in $(OWN_CHECKS); do \
	  test -f $$check || { echo "signoff: $$check is missing"; exit 1; }; \
	done
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) || status=1; \
	BUILD=$(BUILD) scripts/scan_shift_sim.sh $(BUILD)/eco.odb || status=1; \
	scripts/x_check.sh || status=1; \
	scripts/check_memory_set.sh || status=1; \
	CLOCK_ODB=$(BUILD)/eco.odb $(STAGE_ENV) $(OPENROAD) scripts/clock_report.tcl \
	  2>&1 | tee $(BUILD)/logs/clock_report.log || status=1; \
	CHECK_ODB=$(BUILD)/eco.odb $(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/logs/check_floorplan_final.log || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# The open-net check of the ECO passes a whole net and fails an open one
test-opens:
	python3 scripts/spef_opens.py tests/cases/spef_whole.spef
	status=0; python3 scripts/spef_opens.py tests/cases/spef_open.spef || status=$$?; test $$status = 1

# The memory-set check passes the hand-off list's left-out row and fails each other
# reference to a withdrawn shape. The shape is read from the withdrawn list, so that no
# committed test file names it.
test-memset:
	work=$$(mktemp -d); repo=$$PWD; \
	shape=$$(head -n 1 flow/withdrawn_memories.txt); \
	test -n "$$shape" || { echo "test-memset: empty withdrawn list"; exit 1; }; \
	memories=$$work/build/pulse_compressor/views/memories.txt; \
	reset() { \
	  rm -rf $$work/flow $$work/build; \
	  mkdir -p $$work/flow $$(dirname $$memories); \
	  cp flow/withdrawn_memories.txt flow/kit.sh $$work/flow/; \
	  { cat tests/cases/views_stub_memories.txt; echo "$$shape,withdrawn,0"; } >$$memories; \
	}; \
	expect() { \
	  case=$$1; want=$$2; status=0; \
	  (cd $$work && $$repo/scripts/check_memory_set.sh) >$$work/output 2>&1 || status=$$?; \
	  verdict=PASS; test $$want = 0 || verdict=FAIL; \
	  grep -q "^memory set: $$verdict" $$work/output && test $$status = $$want || \
	    { cat $$work/output; echo "test-memset: $$case gave status $$status, expected $$want"; exit 1; }; \
	  echo "test-memset: $$case, $$verdict as expected"; \
	}; \
	reset; expect "left-out row" 0; \
	reset; sed -i "s/^$$shape,withdrawn,0$$/$$shape,yes,4/" $$memories; expect "shape marked used" 1; \
	reset; echo "$$shape,withdrawn,0,u_bank_0" >>$$memories; expect "row with an instance" 1; \
	reset; cp $$memories $$work/build/pulse_compressor/memories.txt; expect "list outside the views" 1; \
	reset; echo "$$shape u_bank_0 ();" >$$work/build/pulse_compressor/synth.v; expect "netlist" 1; \
	reset; echo "$$shape" | sed -E 's/^RM_IHPSG13_[0-9]P_([0-9]+x[0-9]+).*/set shape \1/' >$$work/flow/macros.tcl; \
	  expect "script with the bare shape" 1; \
	rm -r $$work

# The whole continuous-integration run, as the README gives it
ci:
	$(MAKE) test-opens
	$(MAKE) test-memset
	$(MAKE) test-views
	$(MAKE) check-model
	$(MAKE) bench
	$(MAKE) ci-flow
	$(MAKE) early
