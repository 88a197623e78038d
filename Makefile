# ==================================================================== FLOW
# Synthesis through OpenROAD-flow-scripts, then the block's own Tcl stages.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_BUILD ?= build/flow
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/lemongrass_ddp/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/lemongrass_ddp/base
OPENROAD = openroad -exit -no_init -threads 8
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES = flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/common.sdc
export FLOW_BUILD

# A stage reruns when the content of its inputs changes, not their dates.
stamp = $(shell scripts/stamp.sh $(FLOW_BUILD)/stamps/$(1).sha $(2))
SYNTH_STAMP := $(call stamp,synth,$(RTL_FILES) design.json flow/config.mk $(SDC_FILES))
FLOORPLAN_STAMP := $(call stamp,floorplan,flow/floorplan.tcl flow/pins.tcl flow/outline.tcl flow/setup.tcl $(SDC_FILES))
SCAN_STAMP := $(call stamp,scan,flow/scan.tcl flow/dft.tcl flow/setup.tcl)
PDN_STAMP := $(call stamp,pdn,flow/pdn.tcl)
RESIZE_STAMP := $(call stamp,resize,flow/resize.tcl flow/setup.tcl $(SDC_FILES))
PLACE_STAMP := $(call stamp,place,flow/place.tcl flow/pins.tcl flow/outline.tcl flow/dft.tcl flow/setup.tcl $(SDC_FILES))

.PHONY: synth floorplan scan pdn place resize early check-floorplan check-floorplan-bad

synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(SYNTH_STAMP)
	mkdir -p $(FLOW_BUILD)/reports
	rm -rf $(FLOW_BUILD)/orfs
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(OPENROAD) flow/report_synth.tcl | tee $(FLOW_BUILD)/reports/synth_cells.txt

floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(FLOORPLAN_STAMP)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/floorplan.log

scan: $(FLOW_BUILD)/3_scan.odb

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(SCAN_STAMP)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_BUILD)/scan.log

pdn: $(FLOW_BUILD)/4_pdn.odb

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb $(PDN_STAMP)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/pdn.log

place: $(FLOW_BUILD)/5_place.odb

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_pdn.odb $(PLACE_STAMP)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/place.log

resize: $(FLOW_BUILD)/5_resize.odb

$(FLOW_BUILD)/5_resize.odb: $(FLOW_BUILD)/5_place.odb $(RESIZE_STAMP)
	$(OPENROAD) flow/resize.tcl 2>&1 | tee $(FLOW_BUILD)/resize.log

early: $(FLOW_BUILD)/5_place.odb
	signoff validate signoff/lemongrass_ddp.toml
	signoff run signoff/lemongrass_ddp.toml --early $(FLOW_BUILD)/5_place.odb --out $(FLOW_BUILD)/early

check-floorplan: $(FLOW_BUILD)/5_place.odb
	ODB=$(FLOW_BUILD)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a copy of the placed database with u_hdr moved off the plan.
check-floorplan-bad: $(FLOW_BUILD)/5_place.odb
	ODB=$(FLOW_BUILD)/5_place.odb BAD_ODB=$(FLOW_BUILD)/bad_macro.odb $(OPENROAD) tests/cases/move_macro.tcl
	if ODB=$(FLOW_BUILD)/bad_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad_macro.log; then \
	  echo "the floorplan check passed a moved macro"; exit 1; fi
	grep -q '^FAIL macro u_hdr' $(FLOW_BUILD)/bad_macro.log
	grep -q '^PASS macro u_ctx_pdu' $(FLOW_BUILD)/bad_macro.log

# ================================================================= END FLOW

# ===================================================================== RTL
.PHONY: lint bench mutants ci signoff-early

VERILATOR_MODELS = +define+FUNCTIONAL \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module lemongrass_ddp $(VERILATOR_MODELS) $(RTL_FILES) 2>&1 \
	  | grep -v 'sg13g2_stdcell.v\|libs.ref' | tee build/lint.log
	if grep -q '^%Error' build/lint.log; then exit 1; fi

bench:
	signoff run signoff/lemongrass_ddp.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/lemongrass_ddp.toml --only lock,design,bench,mutants --out build/signoff/mutants

# ====================================================================== CI
# The test command: bench and mutants, the flow through placement, early sign-off and the floorplan check.
ci: mutants place early check-floorplan check-floorplan-bad
