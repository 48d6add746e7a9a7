# Shimoni-SE implementation flow on ORFS. Each stage reruns when the content
# of its inputs changes (flow/stamp.py), never on file dates alone.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
SIGNOFF ?= signoff
NUM_CORES := 8
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

WORK ?= build/flow
WORK_ABS = $(abspath $(WORK))
RESULTS = $(WORK)/results/sky130hd/shimoni/base
LOGS = $(WORK)/logs/sky130hd/shimoni/base
REPORTS = $(WORK)/reports/sky130hd/shimoni/base
STAMPS = $(WORK)/stamps
SRAM_VIEWS = build/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_ABS) \
  NUM_CORES=$(NUM_CORES) $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
STAMP = $(PYTHON) flow/stamp.py

RTL = $(or $(VERILOG_FILES),$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SDC = constraints/shimoni_func.sdc constraints/shimoni_shift.sdc \
  constraints/shimoni_common.sdc constraints/shimoni_crossings.sdc
TOOLS = $(shell yosys -V; $(OPENROAD) -version)
SYNTH_SETTINGS = ^export (DESIGN|PLATFORM|VERILOG|SYNTH|ABC|ADDER|ADDITIONAL_LIBS)
SETTINGS = ^[^\#]

.PHONY: all sram-views synth floorplan place place-gp cts grt route final timing layout-picture-eco2 ci ci-function ci-eco2 ci-flow ci-checks \
  triage picture layout-picture signoff signoff-scripts signoff-checks signoff-clock-report clean

all: place

# run-time copies of the SRAM views
sram-views:
	$(STAMP) $(STAMPS)/views \
	  --in flow/make_views.py \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
	  --out $(SRAM_VIEWS)/$(SRAM).lef $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib \
	  -- $(PYTHON) flow/make_views.py --out $(SRAM_VIEWS)

synth: sram-views
	$(STAMP) $(STAMPS)/yosys \
	  --in $(RTL) flow/synth.tcl $(STAMPS)/views \
	  --lines '$(SYNTH_SETTINGS)' flow/config.mk \
	  --value "$(RTL)" "$(TOOLS)" \
	  --out $(RESULTS)/1_2_yosys.v \
	  -- $(ORFS) do-yosys-canonicalize do-yosys
	$(STAMP) $(STAMPS)/synth \
	  --in $(STAMPS)/yosys $(SDC) flow/post_synth.tcl \
	  --out $(RESULTS)/1_synth.odb \
	  -- sh -c 'cp constraints/shimoni_func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth'

floorplan: synth
	$(STAMP) $(STAMPS)/floorplan \
	  --in $(STAMPS)/synth flow/floorplan.py flow/footprint.tcl flow/post_floorplan.tcl flow/tapcell.tcl \
	    flow/pdn.tcl \
	  --lines '$(SETTINGS)' flow/config.mk \
	  --out $(RESULTS)/2_floorplan.odb \
	  -- sh -c '$(OPENROAD) -python -no_splash -exit flow/floorplan.py \
	      --db $(RESULTS)/1_synth.odb --out $(WORK)/floorplan \
	    && $(ORFS) do-floorplan'

# global placement only, for CI
place-gp: floorplan
	$(STAMP) $(STAMPS)/place_gp \
	  --in $(STAMPS)/floorplan flow/new_cells.tcl flow/placement_guide.tcl flow/post_global_place.tcl \
	    flow/scan_chains.tcl flow/stage_ideal.sdc \
	  --lines '$(SETTINGS)' flow/config.mk \
	  --out $(RESULTS)/3_3_place_gp.odb \
	  -- sh -c 'cp flow/stage_ideal.sdc $(RESULTS)/2_floorplan.sdc \
	    && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp'

place: place-gp
	$(STAMP) $(STAMPS)/place \
	  --in $(STAMPS)/place_gp flow/new_cells.tcl \
	  --lines '$(SETTINGS)' flow/config.mk \
	  --out $(RESULTS)/3_place.odb \
	  -- sh -c '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	    && cp flow/stage_ideal.sdc $(RESULTS)/3_place.sdc'

BACKEND = --lines '$(SETTINGS)' flow/config.mk flow/backend.mk

cts: place
	$(STAMP) $(STAMPS)/cts \
	  --in $(STAMPS)/place flow/pre_cts.tcl flow/post_cts.tcl flow/new_cells.tcl \
	    flow/stage_built.sdc $(SDC) \
	  $(BACKEND) \
	  --out $(RESULTS)/4_cts.odb \
	  -- sh -c '$(ORFS) do-cts && cp flow/stage_built.sdc $(RESULTS)/4_cts.sdc'

grt: cts
	$(STAMP) $(STAMPS)/grt \
	  --in $(STAMPS)/cts flow/pre_global_route.tcl flow/port_buffers.tcl flow/sram_inputs.tcl \
	    flow/post_global_route.tcl flow/drivers.tcl \
	    $(SRAM_VIEWS)/$(SRAM).lef \
	  $(BACKEND) \
	  --out $(RESULTS)/5_1_grt.odb \
	  -- sh -c '$(ORFS) do-5_1_grt && cp flow/stage_built.sdc $(RESULTS)/5_1_grt.sdc'

route: grt
	$(STAMP) $(STAMPS)/route \
	  --in $(STAMPS)/grt \
	  $(BACKEND) \
	  --out $(RESULTS)/5_route.odb \
	  -- sh -c '$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    && cp flow/stage_built.sdc $(RESULTS)/5_route.sdc'

# The touch-up (flow/post_route_repair.tcl) stops the stage when detailed
# routing names a pin without access point (FLW-0979), with the pin listed in
# touchup_access_pins.txt; the stage then runs again in a new session.
final: route
	$(STAMP) $(STAMPS)/final \
	  --in $(STAMPS)/route flow/post_route_repair.tcl flow/drivers.tcl flow/extract.tcl \
	  $(BACKEND) \
	  --out $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds \
	  -- sh -c 'rm -f $(RESULTS)/touchup_access_pins.txt; \
	    for try in 1 2 3 4 5 6; do \
	      $(ORFS) do-final do-gds && exit 0; \
	      grep -q "FLW-0979" $(LOGS)/6_1_fill.log || exit 1; \
	    done; exit 1'

timing: place
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/shimoni_func.sdc \
	  $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/report_timing.tcl \
	  | tee $(REPORTS)/timing_func_ss.log

triage: place
	$(PYTHON) scripts/triage.py \
	  --db $(RESULTS)/3_place.odb --sdc constraints/shimoni_func.sdc

# CI: a clean build through global placement, held to every check
CI_WORK = build/ci
CI_ODB = $(CI_WORK)/results/sky130hd/shimoni/base/3_3_place_gp.odb

ci: ci-function ci-flow ci-eco2

# model self-test, committed cases against a fresh generation, then sign-off's
# lock, design, bench, coverage and mutant checks
ci-function: sram-views
	python3 tests/test_model.py
	python3 tests/generate_cases.py --check
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/shimoni.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/function | tee build/signoff/function.log

# the release 2.0 revision's patched copy: sign-off's design and bench checks
ci-eco2:
	$(MAKE) --no-print-directory eco2-source
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/shimoni_eco2.toml --only design,bench -j $(NUM_CORES) \
	  --out build/signoff/eco2_function | tee build/signoff/eco2_function.log

ci-flow:
	rm -rf $(CI_WORK)
	$(MAKE) --no-print-directory WORK=$(CI_WORK) place-gp
	$(MAKE) --no-print-directory WORK=$(CI_WORK) ci-checks

ci-checks:
	for sdc in constraints/shimoni_func.sdc constraints/shimoni_shift.sdc; do \
	  CHECK_DB=$(CI_ODB) CHECK_SDC=$$sdc $(OPENROAD) -no_splash -exit flow/check_flow.tcl || exit 1; \
	done
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/shimoni.toml --early $(CI_ODB) --out build/signoff/early \
	  | tee build/signoff/early.log
	grep -q '^SIGNOFF PARTIAL' build/signoff/early.log
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --db $(CI_ODB) \
	  --settings flow/config.mk --floorplan $(CI_WORK)/floorplan/floorplan.mk \
	  --floorplan-db $(CI_WORK)/results/sky130hd/shimoni/base/2_floorplan.odb --chains

# doc/images/placement.png is this picture, scaled to 800 pixels with ImageMagick
picture: place
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_PNG=build/shimoni_placement.png \
	  $(OPENROAD) -no_splash -exit flow/save_image.tcl
	convert build/shimoni_placement.png -resize 800x -colors 32 doc/images/placement.png

# doc/images/layout.png is this picture, scaled to 800 pixels with ImageMagick
layout-picture: final
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_PNG=build/shimoni_layout.png \
	IMAGE_WIDTH=1200 $(OPENROAD) -no_splash -exit flow/save_image.tcl
	convert build/shimoni_layout.png -resize 800x -colors 32 doc/images/layout.png

# doc/images/layout_eco2.png is the release 2.0 revision's, made the same way
layout-picture-eco2: eco2
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(ECO2_ODB) IMAGE_PNG=build/shimoni_eco2_layout.png \
	IMAGE_WIDTH=1200 $(OPENROAD) -no_splash -exit flow/save_image.tcl
	convert build/shimoni_eco2_layout.png -resize 800x -colors 32 doc/images/layout_eco2.png

# Sign-off of the three revisions from a clean checkout: the base that
# signoff/shimoni.toml names under [files], built to GDS, the production ECO
# on its routed database (eco/eco.mk) and the release 2.0 ECO on the
# production revision's (eco/eco2.mk), each with the project's own checks and
# hand-off views.
#
# Each ECO starts as soon as a sign-off run of the parasitics check alone has
# written the SPEF of its start layout. That SPEF equals the whole sign-off's
# line for line but for *DATE. The whole sign-off, the checks and the views of
# a revision then run beside the next ECO, within the machine's 15 cores. A
# step that fails does not stop the others; only the steps that need its
# database or SPEF are left out, and the target then fails. Every step logs
# to build/signoff.
SIGNOFF_WORK ?= build/pnr
SIGNOFF_RESULTS = $(SIGNOFF_WORK)/results/sky130hd/shimoni/base
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_SPEF_OUT = $(SIGNOFF_OUT)_spef
SIGNOFF_CHECKS = $(SIGNOFF_WORK)/checks
FINAL_ODB = $(SIGNOFF_RESULTS)/6_final.odb

# start SPEF of each ECO (eco/eco.mk, eco/eco2.mk)
ECO_SPEF_DIR = $(SIGNOFF_SPEF_OUT)/parasitics
ECO_SPEF_OUT = $(ECO_SIGNOFF_OUT)_spef
ECO2_SPEF_DIR = $(ECO_SPEF_OUT)/parasitics

# cores, beside the stages' 8 (6 for the release 2.0 ECO)
SIGNOFF_JOBS = 4
SPEF_JOBS = 6
CHECK_THREADS = 2

.PHONY: signoff-spef signoff-eco-spef signoff-base

# The release 2.0 ECO's synthesis runs beside the base's stages. Both copy the
# SRAM views into build/views in place, so the two copies are made first, one
# after the other, and neither sub-make rewrites a view that a stage is
# reading.
signoff:
	mkdir -p $(dir $(SIGNOFF_OUT)) $(SIGNOFF_CHECKS)
	rm -f $(SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT).log
	$(MAKE) --no-print-directory WORK=$(SIGNOFF_WORK) sram-views
	$(MAKE) --no-print-directory WORK=$(ECO2_SYNTH) sram-views
	failed=; skipped=; base= views= checks= eco=; \
	recorded() { \
	  until grep -q '^SIGNOFF ' $$1 2>/dev/null || ! kill -0 $$2 2>/dev/null; do sleep 30; done; \
	}; \
	$(MAKE) --no-print-directory eco2-synth > $(ECO2_SIGNOFF_OUT).synth.log 2>&1 & \
	synth=$$!; \
	if ! $(MAKE) --no-print-directory WORK=$(SIGNOFF_WORK) final; then \
	  wait $$synth; \
	  exit 1; \
	fi; \
	\
	$(MAKE) --no-print-directory WORK=$(SIGNOFF_WORK) signoff-checks > $(SIGNOFF_OUT).checks.log 2>&1 & \
	checks=$$!; \
	$(MAKE) --no-print-directory -j 2 NUM_CORES=1 views > $(SIGNOFF_OUT).views.log 2>&1 & \
	views=$$!; \
	$(MAKE) --no-print-directory signoff-spef && spef=yes || { spef=no; failed="$$failed signoff-spef"; }; \
	$(MAKE) --no-print-directory signoff-base > $(SIGNOFF_OUT).base.log 2>&1 & \
	base=$$!; \
	\
	if [ $$spef = yes ] && $(MAKE) --no-print-directory eco > $(ECO_SIGNOFF_OUT).layout.log 2>&1; then \
	  ( recorded $(SIGNOFF_OUT).log $$base; $(MAKE) --no-print-directory signoff-eco ) \
	    > $(SIGNOFF_OUT).eco.log 2>&1 & \
	  eco=$$!; \
	  $(MAKE) --no-print-directory signoff-eco-spef && spef=yes || { spef=no; failed="$$failed signoff-eco-spef"; }; \
	elif [ $$spef = yes ]; then \
	  spef=no; failed="$$failed eco"; skipped="$$skipped signoff-eco"; \
	else \
	  skipped="$$skipped eco signoff-eco"; \
	fi; \
	wait $$synth || failed="$$failed eco2-synth"; \
	\
	if [ $$spef = yes ] && $(MAKE) --no-print-directory eco2 > $(ECO2_SIGNOFF_OUT).layout.log 2>&1; then \
	  recorded $(ECO_SIGNOFF_OUT).log $$eco; \
	  $(MAKE) --no-print-directory signoff-eco2 > $(SIGNOFF_OUT).eco2.log 2>&1 || failed="$$failed signoff-eco2"; \
	elif [ $$spef = yes ]; then \
	  failed="$$failed eco2"; skipped="$$skipped signoff-eco2"; \
	else \
	  skipped="$$skipped eco2 signoff-eco2"; \
	fi; \
	\
	wait $$base || failed="$$failed signoff-base"; \
	wait $$views || failed="$$failed views"; \
	wait $$checks || failed="$$failed signoff-checks"; \
	[ -z "$$eco" ] || wait $$eco || failed="$$failed signoff-eco"; \
	for log in base views checks eco eco2; do \
	  [ ! -f $(SIGNOFF_OUT).$$log.log ] || cat $(SIGNOFF_OUT).$$log.log; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff: failed:$$failed; not run:$${skipped:- none} (logs in $(dir $(SIGNOFF_OUT)))"; \
	  exit 1; \
	fi

# a run of the parasitics check alone, for the SPEF that the next ECO reads
signoff-spef:
	mkdir -p $(dir $(SIGNOFF_SPEF_OUT))
	$(SIGNOFF) run signoff/shimoni.toml -D work=$(notdir $(SIGNOFF_WORK)) --only parasitics \
	  -j $(SPEF_JOBS) --out $(SIGNOFF_SPEF_OUT) > $(SIGNOFF_SPEF_OUT).log 2>&1
	grep '^PASS  parasitics' $(SIGNOFF_SPEF_OUT).log

signoff-eco-spef:
	mkdir -p $(dir $(ECO_SPEF_OUT))
	$(SIGNOFF) run signoff/shimoni_eco.toml -D work=$(notdir $(SIGNOFF_WORK)) --only parasitics \
	  -j $(SPEF_JOBS) --out $(ECO_SPEF_OUT) > $(ECO_SPEF_OUT).log 2>&1
	grep '^PASS  parasitics' $(ECO_SPEF_OUT).log

# the base's sign-off, then the clock report on its parasitics
signoff-base:
	mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; \
	$(SIGNOFF) run signoff/shimoni.toml -D work=$(notdir $(SIGNOFF_WORK)) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT) --record > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 40 $(SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory signoff-clock-report || status=1; \
	exit $$status

# the project's checks of the routed database, one after the other
signoff-scripts: signoff-checks signoff-clock-report

signoff-clock-report:
	$(PYTHON) scripts/clock_report.py --db $(FINAL_ODB) --spef-dir $(SIGNOFF_OUT)/parasitics

signoff-checks:
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --db $(FINAL_ODB) \
	  --settings flow/config.mk --floorplan $(SIGNOFF_WORK)/floorplan/floorplan.mk \
	  --floorplan-db $(SIGNOFF_RESULTS)/2_floorplan.odb --chains || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/hold_buffers.py --db $(FINAL_ODB) || status=1; \
	$(PYTHON) scripts/four_state_reset.py $(FINAL_ODB) --stitched --work $(SIGNOFF_CHECKS)/four_state \
	  || status=1; \
	$(PYTHON) scripts/scan_shift.py $(FINAL_ODB) --work $(SIGNOFF_CHECKS)/scan_shift || status=1; \
	$(PYTHON) scripts/idle_power.py $(FINAL_ODB) --work $(SIGNOFF_CHECKS)/idle_power \
	  --threads $(CHECK_THREADS) || status=1; \
	exit $$status

include flow/checks.mk
include flow/views.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco2_signoff.mk

clean:
	rm -rf $(WORK)
