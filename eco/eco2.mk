# Release 2.0 revision (shimoni_eco2): FADE_COUNT as a functional ECO on the
# production revision's routed layout, included by the Makefile.

ECO2_SOURCE = build/eco2/source

.PHONY: eco2-source

# The frozen RTL, model, cases and testbench, copied and patched. The
# revision's cases are generated again by the patched generator. The copy is
# made beside the old one and swapped in whole, and only when an input has
# changed, because benches may be reading the old one.
ECO2_SOURCE_IN = eco/fade_count.patch design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/*.v)

eco2-source:
	$(STAMP) build/eco2/stamps/source \
	  --in $(ECO2_SOURCE_IN) \
	  --out $(ECO2_SOURCE)/design.json $(ECO2_SOURCE)/tests/cases/workload/expect.hex \
	  -- sh -c 'rm -rf $(ECO2_SOURCE).new && mkdir -p $(ECO2_SOURCE).new \
	    && cp -r rtl tb model tests design.json $(ECO2_SOURCE).new/ \
	    && rm -rf $(ECO2_SOURCE).new/tests/cases \
	    && patch -s -p1 -d $(ECO2_SOURCE).new < eco/fade_count.patch \
	    && (cd $(ECO2_SOURCE).new && python3 tests/generate_cases.py > /dev/null) \
	    && rm -rf $(ECO2_SOURCE).old && if [ -d $(ECO2_SOURCE) ]; then mv $(ECO2_SOURCE) $(ECO2_SOURCE).old; fi \
	    && mv $(ECO2_SOURCE).new $(ECO2_SOURCE) && rm -rf $(ECO2_SOURCE).old'

# The revision's own synthesis, by the project's synth stage with the patched
# RTL. Sign-off's equivalence check reads its 1_2_yosys.v, and the ECO copies
# the changed cones from its 1_synth.odb.
ECO2_WORK = $(SIGNOFF_WORK)/eco2
ECO2_SYNTH = $(ECO2_WORK)/synth
ECO2_SYNTH_RESULTS = $(ECO2_SYNTH)/results/sky130hd/shimoni/base
ECO2_THREADS ?= 6
ECO2_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_SOURCE)/design.json"))["files"]))')

.PHONY: eco2-synth

eco2-synth: eco2-source
	$(MAKE) --no-print-directory WORK=$(ECO2_SYNTH) NUM_CORES=$(ECO2_THREADS) VERILOG_FILES="$(ECO2_RTL)" synth

# The ECO on the production revision's routed database, in five steps with a
# database after each: the netlist (new cones, scan chains), placement and
# routing of the new cells, repair on global-route estimates of the routed
# result, and global and detailed routing of the nets that the repair
# changed, with a repair of the nets that extraction of that routing puts
# over a limit.
ECO2_RESULTS = $(ECO2_WORK)/results/sky130hd/shimoni/base
ECO2_REPORTS = $(ECO2_WORK)/reports/sky130hd/shimoni/base
ECO2_LOGS = $(ECO2_WORK)/logs/sky130hd/shimoni/base
ECO2_STEPS = $(ECO2_WORK)/steps
ECO2_START = $(ECO_RESULTS)/6_final.odb
ECO2_SDC ?= constraints/eco2/shimoni_eco2_func.sdc
ECO2_TCL = ECO2_START=$(ECO2_START) ECO2_STEPS=$(ECO2_STEPS) ECO2_RESULTS=$(ECO2_RESULTS) ECO2_REPORTS=$(ECO2_REPORTS) \
  ECO2_VIEWS=$(SRAM_VIEWS) ECO2_SDC=$(ECO2_SDC) ECO2_THREADS=$(ECO2_THREADS) FLOW_HOME=$(FLOW_HOME) \
  $(OPENROAD) -no_splash -exit -threads $(ECO2_THREADS) eco/eco2.tcl

.PHONY: eco2

# A step that stops on DRT-1231 (ECO2-1231 in its log, eco/eco2.tcl) runs
# again in a new session, with the named pin's net routed again; each try's
# log is kept.
eco2_tries = rm -f $(ECO2_STEPS)/$(1)_access_pins.txt; \
  (for try in 1 2 3 4 5 6; do \
    ECO2_STEP=$(1) ECO2_LOG=$(ECO2_LOGS)/eco2_$(1).log $(ECO2_TCL) > $(ECO2_LOGS)/eco2_$(1).log 2>&1 && exit 0; \
    cp $(ECO2_LOGS)/eco2_$(1).log $(ECO2_LOGS)/eco2_$(1)_try$$try.log; \
    grep -q ECO2-1231 $(ECO2_LOGS)/eco2_$(1).log || exit 1; \
  done; exit 1)

eco2: eco2-synth
	$(STAMP) $(ECO2_STEPS)/netlist.stamp \
	  --in $(ECO2_START) $(ECO2_SYNTH_RESULTS)/1_synth.odb eco/eco2_netlist.py \
	  --value "$(TOOLS)" \
	  --out $(ECO2_STEPS)/1_netlist.tcl \
	  -- sh -c 'mkdir -p $(ECO2_LOGS) $(ECO2_RESULTS) $(ECO2_STEPS) && cd $(ECO2_STEPS) \
	      && $(OPENROAD) -python -no_splash -exit $(CURDIR)/eco/eco2_netlist.py \
	        --start $(abspath $(ECO2_START)) --revision $(abspath $(ECO2_SYNTH_RESULTS)/1_synth.odb) \
	        --out 1_netlist.tcl --chains scan_chains.tsv --report netlist.log --nets nets.txt \
	        --cells cells.txt > $(abspath $(ECO2_LOGS))/eco2_netlist.log 2>&1'
	$(STAMP) $(ECO2_STEPS)/route.stamp \
	  --in $(ECO2_STEPS)/netlist.stamp eco/eco2.tcl eco/eco2_route.tcl eco/stale_nets.tcl \
	    $(ECO2_SDC) constraints/eco2/shimoni_eco2_crossings.sdc $(ECO_SDC) $(SDC) \
	  --out $(ECO2_STEPS)/2_route.odb \
	  -- sh -c '$(call eco2_tries,route)'
	$(STAMP) $(ECO2_STEPS)/repair.stamp \
	  --in $(ECO2_STEPS)/route.stamp eco/eco2.tcl eco/eco2_repair.tcl eco/stale_nets.tcl flow/extract.tcl \
	    $(ECO2_SDC) constraints/eco2/shimoni_eco2_crossings.sdc $(ECO_SDC) $(SDC) \
	    $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib \
	  --out $(ECO2_STEPS)/3_repair.odb \
	  -- sh -c 'ECO2_STEP=repair $(ECO2_TCL) > $(ECO2_LOGS)/eco2_repair.log 2>&1'
	$(STAMP) $(ECO2_STEPS)/guides.stamp \
	  --in $(ECO2_STEPS)/repair.stamp eco/eco2.tcl eco/eco2_guides.tcl eco/stale_nets.tcl \
	    $(ECO2_SDC) constraints/eco2/shimoni_eco2_crossings.sdc $(ECO_SDC) $(SDC) \
	  --out $(ECO2_STEPS)/4_guides.odb \
	  -- sh -c 'ECO2_STEP=guides $(ECO2_TCL) > $(ECO2_LOGS)/eco2_guides.log 2>&1'
	$(STAMP) $(ECO2_STEPS)/finish.stamp \
	  --in $(ECO2_STEPS)/guides.stamp eco/eco2.tcl eco/eco2_finish.tcl eco/spef_nets.tcl eco/stale_nets.tcl \
	    flow/extract.tcl $(ECO2_SDC) constraints/eco2/shimoni_eco2_crossings.sdc $(ECO_SDC) $(SDC) \
	    $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib \
	  --out $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v \
	  -- sh -c '$(call eco2_tries,finish) \
	      && cp $(ECO2_STEPS)/scan_chains.tsv $(ECO2_RESULTS)/scan_chains.tsv'
	$(STAMP) $(ECO2_WORK)/stamps/eco2_gds \
	  --in $(ECO2_STEPS)/finish.stamp \
	  --out $(ECO2_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO2_WORK)) do-gds
