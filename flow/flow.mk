# Physical flow of sws_solver

include flow/sws_solver/config.mk

FLOW_OUT ?= build/flow
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
export FLOW_BLOCK_DIR FLOW_OUT FLOW_SDC NUM_CORES PYTHON

FLOW_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN_JSON)"))["files"]))')
FLOW_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN_JSON)"))["inc"]))')
FLOW_STAMPS := $(FLOW_OUT)/stamps
FLOW_REPORTS := $(FLOW_OUT)/reports
FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/rc.tcl $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_SDC)
FLOW_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Stage inputs, hashed by content
SYNTH_INPUTS := $(FLOW_DESIGN_JSON) $(FLOW_RTL) flow/lib/synth.tcl $(FLOW_BLOCK_DIR)/setup.tcl
FLOORPLAN_INPUTS := $(FLOW_OUT)/1_synth.v flow/lib/floorplan.tcl flow/die_size.py $(FLOW_LIB) \
  $(FLOW_BLOCK_DIR)/floorplan.tcl $(FLOW_BLOCK_DIR)/pins.tcl
PDN_INPUTS := $(FLOW_OUT)/2_floorplan.odb flow/lib/pdn.tcl $(FLOW_LIB) $(FLOW_BLOCK_DIR)/pdn.tcl
GPL_INPUTS := $(FLOW_OUT)/3_pdn.odb flow/lib/gpl.tcl $(FLOW_LIB) $(FLOW_BLOCK_DIR)/pins.tcl
PLACE_INPUTS := $(FLOW_OUT)/4_gpl.odb flow/lib/place.tcl $(FLOW_LIB) $(FLOW_BLOCK_DIR)/clock.tcl
CTS_INPUTS := $(FLOW_OUT)/5_place.odb flow/lib/cts.tcl $(FLOW_LIB) $(FLOW_BLOCK_DIR)/clock.tcl
GRT_INPUTS := $(FLOW_OUT)/6_cts.odb flow/lib/grt.tcl $(FLOW_LIB)
ROUTE_INPUTS := $(FLOW_OUT)/7_grt.odb flow/lib/route.tcl $(FLOW_LIB)
ECO_INPUTS := $(FLOW_OUT)/8_route.odb flow/lib/extract.tcl $(FLOW_BLOCK_DIR)/eco.tcl $(FLOW_LIB)
ECO_END_INPUTS := $(FLOW_OUT)/8_eco.odb $(FLOW_BLOCK_DIR)/eco_end.tcl $(FLOW_LIB)
FINAL_INPUTS := $(FLOW_OUT)/8_eco_end.odb flow/lib/final.tcl $(FLOW_BLOCK_DIR)/fill.tcl $(FLOW_LIB)
GDS_INPUTS := $(FLOW_OUT)/9_final.def flow/lib/gds.py $(FLOW_BLOCK_DIR)/setup.tcl

# Run one OpenROAD stage with its log
define flow_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if ! FLOW_STAGE=$(1) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; fi; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan pdn gpl place cts grt route final gds views eco eco-end flow-ci flow-ci-checks flow-ci-fault check-floorplan check-floorplan-grt check-floorplan-fault flow-force
flow-force:

$(FLOW_STAMPS)/synth.sha: flow-force
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_INPUTS) CLOCK_PERIOD_NS=$(FLOW_CLOCK_PERIOD_NS)
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_OUT)/1_synth.v flow-force
	@$(PYTHON) flow/stamp.py $@ $(FLOORPLAN_INPUTS)
$(FLOW_STAMPS)/pdn.sha: $(FLOW_OUT)/2_floorplan.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(PDN_INPUTS)
$(FLOW_STAMPS)/gpl.sha: $(FLOW_OUT)/3_pdn.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(GPL_INPUTS)
$(FLOW_STAMPS)/place.sha: $(FLOW_OUT)/4_gpl.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(PLACE_INPUTS)
$(FLOW_STAMPS)/cts.sha: $(FLOW_OUT)/5_place.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(CTS_INPUTS)
$(FLOW_STAMPS)/grt.sha: $(FLOW_OUT)/6_cts.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(GRT_INPUTS)
$(FLOW_STAMPS)/route.sha: $(FLOW_OUT)/7_grt.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(ROUTE_INPUTS)
$(FLOW_STAMPS)/eco.sha: $(FLOW_OUT)/8_route.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(ECO_INPUTS)
$(FLOW_STAMPS)/eco_end.sha: $(FLOW_OUT)/8_eco.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(ECO_END_INPUTS)
$(FLOW_STAMPS)/final.sha: $(FLOW_OUT)/8_eco_end.odb flow-force
	@$(PYTHON) flow/stamp.py $@ $(FINAL_INPUTS)
$(FLOW_STAMPS)/gds.sha: $(FLOW_OUT)/9_final.def flow-force
	@$(PYTHON) flow/stamp.py $@ $(GDS_INPUTS)

# Synthesis
$(FLOW_OUT)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_OUT)/synth $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: synth started"
	@start=$$(date +%s); \
	if ! TMPDIR=/tmp RTL_FILES="$(FLOW_RTL)" RTL_INCLUDES="$(FLOW_INCLUDES)" CLOCK_PERIOD_NS=$(FLOW_CLOCK_PERIOD_NS) \
	  $(YOSYS) -c flow/lib/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/synth.log; echo "flow: synth failed"; exit 1; fi; \
	echo "flow: synth done in $$(( $$(date +%s) - start )) s"
	$(PYTHON) flow/unit_cells.py $@ --liberty $(FLOW_CELL_LIBS) --title "Cells by unit after synthesis ($@)" > $(FLOW_REPORTS)/synth_units.txt
	@tail -n 1 $(FLOW_REPORTS)/synth_units.txt

# Floorplan, power grid and placement
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call flow_stage,floorplan)
$(FLOW_OUT)/3_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call flow_stage,pdn)
$(FLOW_OUT)/4_gpl.odb: $(FLOW_STAMPS)/gpl.sha
	$(call flow_stage,gpl)
$(FLOW_OUT)/5_place.odb: $(FLOW_STAMPS)/place.sha
	$(call flow_stage,place)
	$(PYTHON) flow/unit_cells.py $(FLOW_OUT)/5_place.v --liberty $(FLOW_CELL_LIBS) --title "Cells by unit after placement ($(FLOW_OUT)/5_place.v)" > $(FLOW_REPORTS)/place_units.txt
	@cat $(FLOW_REPORTS)/5_place.slack.txt

# Clock tree, routing and GDS
$(FLOW_OUT)/6_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call flow_stage,cts)
$(FLOW_OUT)/7_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(call flow_stage,grt)
$(FLOW_OUT)/8_route.odb: $(FLOW_STAMPS)/route.sha
	$(call flow_stage,route)
# A rejected ECO copies the routed database, date and all, so the output is touched
$(FLOW_OUT)/8_eco.odb: $(FLOW_STAMPS)/eco.sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: eco started"
	@start=$$(date +%s); \
	if ! FLOW_STAGE=eco FLOW_EXTRACT_STAGE=8_route $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/extract.tcl > $(FLOW_LOGS)/eco_extract.log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/eco_extract.log; echo "flow: eco extraction failed, see $(FLOW_LOGS)/eco_extract.log"; exit 1; fi; \
	if ! FLOW_STAGE=eco FLOW_LIB_DIR=flow/lib $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_BLOCK_DIR)/eco.tcl > $(FLOW_LOGS)/eco.log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/eco.log; echo "flow: eco failed, see $(FLOW_LOGS)/eco.log"; exit 1; fi; \
	touch $@; \
	echo "flow: eco done in $$(( $$(date +%s) - start )) s"
	@cat $(FLOW_REPORTS)/8_eco_before.slack.txt $(FLOW_REPORTS)/8_eco_after.slack.txt
# The endpoint ECO; a rejected one copies the timing ECO's database, so the output is touched
$(FLOW_OUT)/8_eco_end.odb: $(FLOW_STAMPS)/eco_end.sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: eco_end started"
	@start=$$(date +%s); \
	if ! FLOW_STAGE=eco_end FLOW_LIB_DIR=flow/lib $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_BLOCK_DIR)/eco_end.tcl > $(FLOW_LOGS)/eco_end.log 2>&1; then \
	  tail -n 30 $(FLOW_LOGS)/eco_end.log; echo "flow: eco_end failed, see $(FLOW_LOGS)/eco_end.log"; exit 1; fi; \
	touch $@; \
	echo "flow: eco_end done in $$(( $$(date +%s) - start )) s"
	@grep "^eco_end:" $(FLOW_LOGS)/eco_end.log | grep -v "^eco_end: endpoint" | tail -n 12
$(FLOW_OUT)/9_final.odb $(FLOW_OUT)/9_final.def: $(FLOW_STAMPS)/final.sha
	$(call flow_stage,final)
$(FLOW_OUT)/$(FLOW_DESIGN).gds: $(FLOW_STAMPS)/gds.sha
	@echo "flow: gds started"
	$(PYTHON_EXE) flow/lib/gds.py --def $(FLOW_OUT)/9_final.def --out $@ > $(FLOW_LOGS)/gds.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/gds.log; exit 1; }
	@echo "flow: wrote $@"

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
gpl: $(FLOW_OUT)/4_gpl.odb
place: $(FLOW_OUT)/5_place.odb
cts: $(FLOW_OUT)/6_cts.odb
grt: $(FLOW_OUT)/7_grt.odb
route: $(FLOW_OUT)/8_route.odb
eco: $(FLOW_OUT)/8_eco.odb
eco-end: $(FLOW_OUT)/8_eco_end.odb
final: $(FLOW_OUT)/9_final.odb
gds: $(FLOW_OUT)/$(FLOW_DESIGN).gds

# Hand-off views of the final database: GDS, abstract LEF, netlists, SPEF and a Liberty
# timing model for each corner, and the constraints of both modes. VIEW_SOURCE names a
# finished build to take them from without rebuilding it.
VIEW_SOURCE ?= $(FLOW_OUT)
VIEW_DIR ?= $(FLOW_OUT)/views
VIEW_LOGS = $(VIEW_DIR)/logs

.PHONY: views-write views-check views-check-fault

# Run one views step with its log
define view_step
	@echo "views: $(3) started"
	@start=$$(date +%s); \
	if ! VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(VIEW_DIR) VIEW_STEP=$(1) $(2) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/views.tcl > $(VIEW_LOGS)/$(3).log 2>&1; then \
	  tail -n 20 $(VIEW_LOGS)/$(3).log; echo "views: $(3) failed, see $(VIEW_LOGS)/$(3).log"; exit 1; fi; \
	grep "^views:" $(VIEW_LOGS)/$(3).log; \
	echo "views: $(3) done in $$(( $$(date +%s) - start )) s"
endef

views: $(FLOW_OUT)/$(FLOW_DESIGN).gds $(FLOW_OUT)/9_final.odb
	@$(MAKE) --no-print-directory views-write VIEW_SOURCE=$(FLOW_OUT)

views-write:
	@test -s $(VIEW_SOURCE)/9_final.odb && test -s $(VIEW_SOURCE)/$(FLOW_DESIGN).gds || \
	  { echo "views: no final database or GDS in $(VIEW_SOURCE)"; exit 1; }
	@mkdir -p $(VIEW_LOGS)
	$(call view_step,extract,,extract)
	$(call view_step,model,VIEW_CORNER=slow,model_slow)
	$(call view_step,model,VIEW_CORNER=typ,model_typ)
	$(call view_step,model,VIEW_CORNER=fast,model_fast)
	$(call view_step,sdc,VIEW_MODE=func VIEW_SDC=$(FLOW_SDC),sdc_func)
	$(call view_step,sdc,VIEW_MODE=shift VIEW_SDC=$(FLOW_SHIFT_SDC),sdc_shift)
	cp $(VIEW_SOURCE)/$(FLOW_DESIGN).gds $(VIEW_DIR)/$(FLOW_DESIGN).gds
	@ls -l $(VIEW_DIR)

# Read every view back with the tool that uses it
views-check:
	$(PYTHON_EXE) scripts/views_check --views $(VIEW_DIR) --threads $(NUM_CORES)

# The read-back must fail on a view set whose LEF is cut short
views-check-fault:
	@rm -rf $(VIEW_DIR)/faults && mkdir -p $(VIEW_DIR)/faults/views
	@for file in $(VIEW_DIR)/*.*; do ln -s $$(realpath $$file) $(VIEW_DIR)/faults/views/; done
	rm $(VIEW_DIR)/faults/views/$(FLOW_DESIGN).lef
	head -c $$(( $$(stat -c %s $(VIEW_DIR)/$(FLOW_DESIGN).lef) / 2 )) $(VIEW_DIR)/$(FLOW_DESIGN).lef > $(VIEW_DIR)/faults/views/$(FLOW_DESIGN).lef
	@if $(PYTHON_EXE) scripts/views_check --views $(VIEW_DIR)/faults/views --threads $(NUM_CORES) --only lef \
	  > $(VIEW_DIR)/faults/views_check.log 2>&1; then \
	  cat $(VIEW_DIR)/faults/views_check.log; echo "views-check-fault: the read-back passed a truncated LEF"; exit 1; fi
	@grep "FAIL" $(VIEW_DIR)/faults/views_check.log
	@grep -q "FAIL $(FLOW_DESIGN).lef: " $(VIEW_DIR)/faults/views_check.log || \
	  { echo "views-check-fault: the LEF was not named"; exit 1; }
	@echo "views-check-fault: the read-back failed on the truncated LEF, as it must"

# Floorplan, lane bands and scan on the globally placed design
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings $(FLOW_BLOCK_DIR)/setup.tcl --floorplan $(FLOW_OUT)/2_floorplan.def
check-floorplan: $(FLOW_OUT)/4_gpl.odb
	$(CHECK_FLOORPLAN) --placed $(FLOW_OUT)/4_gpl.def

# The lane bands again after global routing
check-floorplan-grt: $(FLOW_OUT)/7_grt.odb
	FLOW_DEF_STAGE=7_grt $(OPENROAD) -exit -no_init flow/lib/write_def.tcl > $(FLOW_LOGS)/write_def_7_grt.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/write_def_7_grt.log; exit 1; }
	$(CHECK_FLOORPLAN) --placed $(FLOW_OUT)/4_gpl.def --routed $(FLOW_OUT)/7_grt.def

# The check must fail on a placed DEF with a flipped macro, a moved pin and a lane cell out of its band
check-floorplan-fault: $(FLOW_OUT)/4_gpl.odb
	@mkdir -p $(FLOW_OUT)/faults
	$(PYTHON) flow/floorplan_fault.py $(FLOW_OUT)/4_gpl.def $(FLOW_OUT)/faults/4_gpl_fault.def
	@if $(CHECK_FLOORPLAN) --placed $(FLOW_OUT)/faults/4_gpl_fault.def > $(FLOW_OUT)/faults/check.log 2>&1; then \
	  cat $(FLOW_OUT)/faults/check.log; echo "check-floorplan-fault: the check passed a faulty DEF"; exit 1; fi
	@grep FAIL $(FLOW_OUT)/faults/check.log
	@for kind in "u_mtx0 is MX" "designed west" "lane 5:"; do \
	  grep -q "^FAIL: .*$$kind" $(FLOW_OUT)/faults/check.log || { echo "check-floorplan-fault: no failure for $$kind"; exit 1; }; done
	@echo "check-floorplan-fault: the check failed on the faulty DEF, as it must"

# Constraints, macros and supplies in both modes, on the globally placed design
flow-ci-checks: $(FLOW_OUT)/4_gpl.odb
	@mkdir -p $(FLOW_LOGS)
	FLOW_CHECK_STAGE=4_gpl FLOW_SDC=$(FLOW_SDC) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/ci_checks.tcl > $(FLOW_LOGS)/ci_func.log 2>&1 || { grep -E "check:|FAIL|Error" $(FLOW_LOGS)/ci_func.log; exit 1; }
	@grep -E "check:" $(FLOW_LOGS)/ci_func.log
	FLOW_CHECK_STAGE=4_gpl FLOW_SDC=$(FLOW_SHIFT_SDC) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/ci_checks.tcl > $(FLOW_LOGS)/ci_shift.log 2>&1 || { grep -E "check:|FAIL|Error" $(FLOW_LOGS)/ci_shift.log; exit 1; }
	@grep -E "check:" $(FLOW_LOGS)/ci_shift.log

# The checks must fail on constraints that leave the east link unconstrained and name a
# missing port, on overlapping macros and on an SRAM cut off the grid
flow-ci-fault: $(FLOW_OUT)/4_gpl.odb
	@mkdir -p $(FLOW_OUT)/faults
	sed -e '/e_valid e_last e_data/d' -e 's/^group_path/set_load 0.02 [get_ports e_spare]\ngroup_path/' $(FLOW_SDC) > $(FLOW_OUT)/faults/func_fault.sdc
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/ci_fault.tcl > $(FLOW_OUT)/faults/ci_fault.log 2>&1 || { tail -n 20 $(FLOW_OUT)/faults/ci_fault.log; exit 1; }
	@if FLOW_CHECK_STAGE=faults/4_gpl_fault FLOW_SDC=$(FLOW_OUT)/faults/func_fault.sdc $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  flow/lib/ci_checks.tcl > $(FLOW_OUT)/faults/ci_checks.log 2>&1; then \
	  echo "flow-ci-fault: the checks passed a faulty design"; exit 1; fi
	@grep "^FAIL:" $(FLOW_OUT)/faults/ci_checks.log
	@for kind in unmatched unconstrained overlap "supply VDD"; do \
	  grep -q "^FAIL: .*$$kind" $(FLOW_OUT)/faults/ci_checks.log || { echo "flow-ci-fault: no failure for $$kind"; exit 1; }; done
	@echo "flow-ci-fault: the checks failed on each planted fault, as they must"

flow-ci: flow-ci-checks flow-ci-fault check-floorplan check-floorplan-fault
	$(SIGNOFF) run $(FLOW_SIGNOFF) -j $(NUM_CORES) --early $(FLOW_OUT)/4_gpl.odb --out build/signoff-early
