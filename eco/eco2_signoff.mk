# Sign-off of the release 2.0 revision and the project's checks on it,
# included by the Makefile after eco/eco2.mk:
#   make signoff-eco2 [SIGNOFF_WORK=build/pnr]

ECO2_SIGNOFF_OUT ?= build/signoff/eco2
ECO2_ODB = $(ECO2_RESULTS)/6_final.odb
ECO2_CHECKS = $(ECO2_WORK)/checks

# the fade count crossing, held to the crossing bound in every mode
ECO2_CROSSINGS = --crossing clk 'u_apb_registers/u_fade_toggle_sync/*/D' \
  --crossing clk 'u_apb_registers/fade_count*/D u_apb_registers/fade_sweep*/D'

.PHONY: signoff-eco2 signoff-eco2-checks

# The simulation checks run beside the sign-off command, the rest after it.
# The change check counts removed cells, since the changed cones are
# replaced.
signoff-eco2: eco2
	mkdir -p $(dir $(ECO2_SIGNOFF_OUT)) $(ECO2_CHECKS)
	status=0; \
	$(MAKE) --no-print-directory signoff-eco2-checks > $(ECO2_SIGNOFF_OUT).checks.log 2>&1 & \
	checks=$$!; \
	$(SIGNOFF) run signoff/shimoni_eco2.toml -D work=$(notdir $(SIGNOFF_WORK)) -j $(SIGNOFF_JOBS) \
	  --out $(ECO2_SIGNOFF_OUT) --record > $(ECO2_SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 40 $(ECO2_SIGNOFF_OUT).log; \
	$(PYTHON) scripts/check_eco_sdc.py --config signoff/shimoni_eco2.toml --db $(ECO2_ODB) \
	  $(ECO2_CROSSINGS) || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_eco_changes.py --base $(ECO_ODB) \
	  --eco $(ECO2_ODB) --count-removed || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/hold_buffers.py --db $(ECO2_ODB) || status=1; \
	$(PYTHON) scripts/clock_report.py --db $(ECO2_ODB) --sdc constraints/eco2/shimoni_eco2_func.sdc \
	  --spef-dir $(ECO2_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory -j 2 NUM_CORES=1 views-eco2 || status=1; \
	wait $$checks || status=1; \
	cat $(ECO2_SIGNOFF_OUT).checks.log; \
	exit $$status

# The four-state and idle-power runs use the revision's own testbench and cases.
signoff-eco2-checks:
	status=0; \
	$(PYTHON) scripts/four_state_reset.py $(ECO2_ODB) --stitched \
	  --testbench $(ECO2_SOURCE)/tests/four_state_tb.v --work $(ECO2_CHECKS)/four_state || status=1; \
	$(PYTHON) scripts/scan_shift.py $(ECO2_ODB) --work $(ECO2_CHECKS)/scan_shift || status=1; \
	$(PYTHON) scripts/idle_power.py $(ECO2_ODB) --work $(ECO2_CHECKS)/idle_power \
	  --testbench $(ECO2_SOURCE)/tb/shimoni_tb.sv --case $(ECO2_SOURCE)/tests/cases/workload \
	  --sdc constraints/eco2/shimoni_eco2_func.sdc --threads $(CHECK_THREADS) || status=1; \
	exit $$status
