# Production ECO on the routed base, included by the Makefile:
#   make eco [SIGNOFF_WORK=build/pnr] [SIGNOFF_OUT=build/signoff/full]
# It reads the base's 6_final.odb and sign-off's SPEF of that layout, and
# writes the revision under $(SIGNOFF_WORK)/eco.

ECO_WORK = $(SIGNOFF_WORK)/eco
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/shimoni/base
ECO_REPORTS = $(ECO_WORK)/reports/sky130hd/shimoni/base
ECO_LOGS = $(ECO_WORK)/logs/sky130hd/shimoni/base
ECO_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
ECO_SPEF = $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(ECO_SPEF_DIR)/$(corner).spef)
ECO_SDC = constraints/eco/shimoni_eco_func.sdc constraints/eco/shimoni_eco_shift.sdc
ECO_THREADS ?= $(NUM_CORES)

.PHONY: eco

# Sign-off writes its SPEF again at every run, with the time in the *DATE
# line of the header. That line is left out of the stamp, so that a make
# signoff started again on a build whose base is unchanged keeps its ECO.
eco:
	$(STAMP) $(ECO_WORK)/stamps/eco \
	  --in $(FINAL_ODB) eco/eco_guides.tcl eco/stale_nets.tcl eco/spef_nets.tcl eco/eco.tcl $(ECO_SDC) $(SDC) \
	    $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib \
	  --lines '^(?!\*DATE )' $(ECO_SPEF) \
	  --value "$(TOOLS)" \
	  --out $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def \
	  -- sh -c 'mkdir -p $(ECO_LOGS) $(ECO_RESULTS) && ECO_BASE=$(FINAL_ODB) \
	      ECO_START=$(ECO_RESULTS)/eco_start.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	      ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_VIEWS=$(SRAM_VIEWS) \
	      ECO_THREADS=$(ECO_THREADS) FLOW_HOME=$(FLOW_HOME) \
	      sh -c "$(OPENROAD) -no_splash -exit eco/eco_guides.tcl > $(ECO_LOGS)/eco_guides.log 2>&1 \
	        && $(OPENROAD) -no_splash -exit eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1"'
	$(STAMP) $(ECO_WORK)/stamps/eco_gds \
	  --in $(ECO_WORK)/stamps/eco \
	  --out $(ECO_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_WORK)) do-gds

# Sign-off of the revision and the project's checks on it. The checks and the
# views run beside the sign-off command, the clock report after it, because it
# reads sign-off's parasitics.
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_ODB = $(ECO_RESULTS)/6_final.odb
ECO_CHECKS = $(ECO_WORK)/checks

.PHONY: signoff-eco signoff-eco-checks

signoff-eco: eco
	mkdir -p $(dir $(ECO_SIGNOFF_OUT)) $(ECO_CHECKS)
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-checks > $(ECO_SIGNOFF_OUT).checks.log 2>&1 & \
	checks=$$!; \
	$(MAKE) --no-print-directory -j 2 NUM_CORES=1 views-eco > $(ECO_SIGNOFF_OUT).views.log 2>&1 & \
	views=$$!; \
	$(SIGNOFF) run signoff/shimoni_eco.toml -D work=$(notdir $(SIGNOFF_WORK)) -j $(SIGNOFF_JOBS) \
	  --out $(ECO_SIGNOFF_OUT) --record > $(ECO_SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 40 $(ECO_SIGNOFF_OUT).log; \
	$(PYTHON) scripts/clock_report.py --db $(ECO_ODB) --spef-dir $(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	wait $$views || status=1; \
	cat $(ECO_SIGNOFF_OUT).views.log; \
	wait $$checks || status=1; \
	cat $(ECO_SIGNOFF_OUT).checks.log; \
	exit $$status

signoff-eco-checks:
	status=0; \
	$(PYTHON) scripts/check_eco_sdc.py --config signoff/shimoni_eco.toml --db $(ECO_ODB) || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_eco_changes.py --base $(FINAL_ODB) \
	  --eco $(ECO_ODB) || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/hold_buffers.py --db $(ECO_ODB) || status=1; \
	$(PYTHON) scripts/four_state_reset.py $(ECO_ODB) --stitched --work $(ECO_CHECKS)/four_state || status=1; \
	$(PYTHON) scripts/scan_shift.py $(ECO_ODB) --work $(ECO_CHECKS)/scan_shift || status=1; \
	$(PYTHON) scripts/idle_power.py $(ECO_ODB) --work $(ECO_CHECKS)/idle_power \
	  --threads $(CHECK_THREADS) || status=1; \
	exit $$status
