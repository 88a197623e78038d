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
SYNTH_STAMP := $(call stamp,synth,$(RTL_FILES) design.json flow/config.mk flow/synth_arrays.tcl $(SDC_FILES))
FLOORPLAN_STAMP := $(call stamp,floorplan,flow/floorplan.tcl flow/pins.tcl flow/outline.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))
SCAN_STAMP := $(call stamp,scan,flow/scan.tcl flow/dft.tcl flow/setup.tcl)
PDN_STAMP := $(call stamp,pdn,flow/pdn.tcl)
RESIZE_STAMP := $(call stamp,resize,flow/resize.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))
PLACE_STAMP := $(call stamp,place,flow/place.tcl flow/pins.tcl flow/outline.tcl flow/dft.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))

.PHONY: synth floorplan scan pdn place resize early check-floorplan check-floorplan-bad check-abstract-placed queue-probe

synth: $(FLOW_BUILD)/1_synth.odb

# The netlist comes with the database, and the revisions' synthesis names it as a prerequisite.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.odb ;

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

# BACK END
# Scan stitching, clock tree, routing and the hand-off views, each stage from the one before.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CORNER_VIEWS = $(foreach corner,slow typ fast,$(FLOW_BUILD)/lemongrass_ddp_$(corner).lib)
STITCH_STAMP := $(call stamp,stitch,flow/stitch.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))
CTS_STAMP := $(call stamp,cts,flow/cts.tcl flow/clock_report.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))
GROUTE_STAMP := $(call stamp,groute,flow/groute.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))
ROUTE_STAMP := $(call stamp,route,flow/route.tcl flow/setup.tcl)
POSTROUTE_STAMP := $(call stamp,postroute,flow/postroute.tcl flow/extract.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))
FINAL_STAMP := $(call stamp,final,flow/finish.tcl flow/abstract.tcl flow/outline.tcl flow/extract.tcl flow/clock_report.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES))
VIEWS_STAMP := $(call stamp,views,flow/views.tcl $(SDC_FILES))
SDC_VIEWS_STAMP := $(call stamp,sdc_views,flow/sdc_views.tcl flow/setup.tcl $(SDC_FILES))
MODE_VIEWS = $(foreach mode,func shift,$(FLOW_BUILD)/lemongrass_ddp_$(mode).sdc)

.PHONY: stitch cts groute route postroute final gds views picture-revb picture-ecob

stitch: $(FLOW_BUILD)/5_stitch.odb

$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/5_resize.odb $(STITCH_STAMP)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(FLOW_BUILD)/stitch.log

cts: $(FLOW_BUILD)/6_cts.odb

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/5_stitch.odb $(CTS_STAMP)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/cts.log

groute: $(FLOW_BUILD)/7_groute.odb

$(FLOW_BUILD)/7_groute.odb: $(FLOW_BUILD)/6_cts.odb $(GROUTE_STAMP)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(FLOW_BUILD)/groute.log

route: $(FLOW_BUILD)/7_route.odb

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_groute.odb $(ROUTE_STAMP)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/route.log

# Repair on extracted parasitics, with the changed nets routed again, in two rounds of full
# repairs and three that size up cells on setup paths and drivers near their limits, and
# split slow clock nets and repair hold.
postroute: $(FLOW_BUILD)/7_postroute.odb

$(FLOW_BUILD)/7_postroute.odb: $(FLOW_BUILD)/7_route.odb $(POSTROUTE_STAMP)
	$(OPENROAD) flow/postroute.tcl 2>&1 | tee $(FLOW_BUILD)/postroute.log
	POSTROUTE_ROUND=2 $(OPENROAD) flow/postroute.tcl 2>&1 | tee -a $(FLOW_BUILD)/postroute.log
	POSTROUTE_ROUND=3 $(OPENROAD) flow/postroute.tcl 2>&1 | tee -a $(FLOW_BUILD)/postroute.log
	POSTROUTE_ROUND=4 $(OPENROAD) flow/postroute.tcl 2>&1 | tee -a $(FLOW_BUILD)/postroute.log
	POSTROUTE_ROUND=5 $(OPENROAD) flow/postroute.tcl 2>&1 | tee -a $(FLOW_BUILD)/postroute.log

final: $(FLOW_BUILD)/8_final.odb

$(FLOW_BUILD)/8_final.odb: $(FLOW_BUILD)/7_postroute.odb $(FINAL_STAMP)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/final.log

# The technology file lists the LEFs relative to the DEF's folder, where KLayout looks for them.
# The recipe takes the folder of the final database, so that the revisions use it too.
define write_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=lemongrass_ddp -rd in_def=$(1)/8_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)" \
	  -rd seal_file= -rd out_file=$(1)/8_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log
endef

gds: $(FLOW_BUILD)/8_final.gds

$(FLOW_BUILD)/8_final.gds: $(FLOW_BUILD)/8_final.odb
	$(call write_gds,$(FLOW_BUILD))

$(FLOW_BUILD)/lemongrass_ddp_%.lib: $(FLOW_BUILD)/8_final.odb $(VIEWS_STAMP)
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/views_$*.log

$(FLOW_BUILD)/lemongrass_ddp_%.sdc: $(FLOW_BUILD)/8_final.odb $(SDC_VIEWS_STAMP)
	MODE=$* $(OPENROAD) flow/sdc_views.tcl > $(FLOW_BUILD)/views_$*.log 2>&1

# Every hand-off view: database, DEF, netlist, SPEF and LEF from the final stage, the GDS, a
# Liberty model for each corner and the constraints of each mode.
views: $(FLOW_BUILD)/8_final.gds $(CORNER_VIEWS) $(MODE_VIEWS)

early: $(FLOW_BUILD)/5_place.odb
	signoff validate signoff/lemongrass_ddp.toml
	signoff run signoff/lemongrass_ddp.toml --early $(FLOW_BUILD)/5_place.odb --out $(FLOW_BUILD)/early

# An item listed in signoff/floorplan_open, with its reason, stands open without failing the target.
check-floorplan: $(FLOW_BUILD)/5_place.odb
	mkdir -p $(FLOW_BUILD)/reports
	ODB=$(FLOW_BUILD)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/check_floorplan.txt || true
	cat $(FLOW_BUILD)/reports/check_floorplan.txt
	python3 scripts/check_open.py $(FLOW_BUILD)/reports/check_floorplan.txt signoff/floorplan_open

# The check must reject a copy of the placed database with u_hdr moved off the plan.
check-floorplan-bad: $(FLOW_BUILD)/5_place.odb
	ODB=$(FLOW_BUILD)/5_place.odb BAD_ODB=$(FLOW_BUILD)/bad_macro.odb $(OPENROAD) tests/cases/move_macro.tcl
	if ODB=$(FLOW_BUILD)/bad_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad_macro.log; then \
	  echo "the floorplan check passed a moved macro"; exit 1; fi
	grep -q '^FAIL macro u_hdr' $(FLOW_BUILD)/bad_macro.log
	grep -q '^PASS macro u_ctx_pdu' $(FLOW_BUILD)/bad_macro.log
	if python3 scripts/check_open.py $(FLOW_BUILD)/bad_macro.log signoff/floorplan_open; then \
	  echo "the open list passed a moved macro"; exit 1; fi
	head -5 $(FLOW_BUILD)/bad_macro.log > $(FLOW_BUILD)/cut_report.log
	if python3 scripts/check_open.py $(FLOW_BUILD)/cut_report.log signoff/floorplan_open; then \
	  echo "the open list passed a report without its summary"; exit 1; fi

# The abstract against the PLL keep-out, read back through OpenROAD. The check must reject the
# abstract that write_abstract_lef -bloat_occupied_layers writes alone, a copy without
# obstructions, a copy with a line cut short, and a keep-out off the outline (a die 3000 um high).
# Arguments: database, abstract, report, folder of the bad cases.
define abstract_checks
	mkdir -p $(4) $(dir $(3))
	LEF=$(2) $(OPENROAD) scripts/check_abstract.tcl | tee $(3)
	ODB=$(1) BAD_LEF=$(4)/bloated.lef $(OPENROAD) tests/cases/bloated_abstract.tcl > $(4)/bloated_write.log
	python3 tests/cases/bad_abstract.py $(2) $(4)
	for case in bloated no_obstructions cut_line; do \
	  if LEF=$(4)/$$case.lef $(OPENROAD) scripts/check_abstract.tcl > $(4)/$$case.log; then \
	    echo "the abstract check passed $$case"; exit 1; fi; \
	done
	if DIE_HEIGHT=3000 LEF=$(2) $(OPENROAD) scripts/check_abstract.tcl > $(4)/keepout_off.log; then \
	  echo "the abstract check passed a keep-out off the outline"; exit 1; fi
	grep -q '^FAIL obstruction Metal1: ' $(4)/bloated.log
	grep -q '^FAIL obstruction TopMetal1: ' $(4)/bloated.log
	grep -q '^FAIL obstructions: none' $(4)/no_obstructions.log
	grep -q '^FAIL parse: ' $(4)/cut_line.log
	grep -q '^FAIL keep-out: .* off the ' $(4)/keepout_off.log
endef

# CI has no routed database, so the placed one gets its abstract written by the final stage's commands.
check-abstract-placed: $(FLOW_BUILD)/5_place.odb
	ODB=$(FLOW_BUILD)/5_place.odb LEF=$(FLOW_BUILD)/5_place.lef $(OPENROAD) scripts/write_abstract.tcl > $(FLOW_BUILD)/abstract.log
	$(call abstract_checks,$(FLOW_BUILD)/5_place.odb,$(FLOW_BUILD)/5_place.lef,$(FLOW_BUILD)/reports/check_abstract_placed.txt,$(FLOW_BUILD)/abstract_bad)

# ================================================================ SIGN-OFF
# The full sign-off run on the final layout, and the project's own checks, each with the bad
# input that it must reject.
.PHONY: signoff checks feeds reset-x scan-shift check-keepout eco-leaves eco-frozen-bad check-final check-views check-views-bad check-abstract

CHECKS = $(FLOW_BUILD)/checks
DIE_SIZE = $(shell tclsh <<< 'source flow/outline.tcl; puts "$$die_width $$die_height"')

check-final: $(FLOW_BUILD)/8_final.odb
	STAGE=final ODB=$(FLOW_BUILD)/8_final.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW_BUILD)/reports/check_final.txt

reset-x: $(FLOW_BUILD)/8_final.odb
	scripts/reset_x.sh $(FLOW_BUILD)/8_final.v $(CHECKS)/reset_x
	if scripts/reset_x.sh $(FLOW_BUILD)/8_final.v $(CHECKS)/reset_x_bad +no_reset > /dev/null; then \
	  echo "the reset check passed a run without reset"; exit 1; fi

scan-shift: $(FLOW_BUILD)/8_final.odb
	scripts/scan_shift.sh $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/8_final.v $(CHECKS)/scan_shift
	if scripts/scan_shift.sh $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/8_final.v $(CHECKS)/scan_shift_bad +length_offset=1 > /dev/null; then \
	  echo "the shift check passed chains one flop longer than traced"; exit 1; fi

check-keepout: $(FLOW_BUILD)/8_final.gds
	$(PYTHON_EXE) scripts/check_keepout.py $(FLOW_BUILD)/8_final.gds lemongrass_ddp $(DIE_SIZE)
	$(PYTHON_EXE) tests/cases/keepout_gds.py $(CHECKS)/keepout
	$(PYTHON_EXE) scripts/check_keepout.py $(CHECKS)/keepout/clean.gds lemongrass_ddp $(DIE_SIZE) > /dev/null
	if $(PYTHON_EXE) scripts/check_keepout.py $(CHECKS)/keepout/bad.gds lemongrass_ddp $(DIE_SIZE) > /dev/null; then \
	  echo "the keep-out check passed a TopMetal2 strap and a shape in the keep-out"; exit 1; fi

# Before the clock tree every target register hangs on the root net, which the check must reject.
eco-leaves: $(FLOW_BUILD)/8_final.odb
	ODB=$(FLOW_BUILD)/8_final.odb $(OPENROAD) scripts/eco_leaves.tcl | tee $(FLOW_BUILD)/reports/eco_leaves.txt
	if ODB=$(FLOW_BUILD)/5_stitch.odb $(OPENROAD) scripts/eco_leaves.tcl > /dev/null; then \
	  echo "the ECO leaf check passed a database without a clock tree"; exit 1; fi

# The feed points follow the power grid, and the committed list must be the one it gives.
feeds: $(FLOW_BUILD)/4_pdn.odb
	{ echo "# Generated by flow/feeds.tcl from the power grid (make feeds): the chip's TopMetal2 crossings"; \
	  echo "# with the block's TopMetal1 straps, where the drop analysis is fed."; \
	  ODB=$(FLOW_BUILD)/4_pdn.odb $(OPENROAD) flow/feeds.tcl | sed -n '/^\[power\]/,$$p'; } > $(FLOW_BUILD)/power_sources.toml
	diff $(FLOW_BUILD)/power_sources.toml signoff/power_sources.toml

# The revisions' comparison of SRAM places and grid shapes must reject the base with u_hdr moved.
eco-frozen-bad: $(FLOW_BUILD)/8_final.odb
	mkdir -p $(CHECKS)
	ODB=$(FLOW_BUILD)/8_final.odb BAD_ODB=$(CHECKS)/moved_sram.odb $(OPENROAD) tests/cases/move_macro.tcl > /dev/null
	if BASE_ODB=$(FLOW_BUILD)/8_final.odb ODB=$(CHECKS)/moved_sram.odb $(OPENROAD) scripts/eco_frozen.tcl \
	  > $(CHECKS)/moved_sram.log; then echo "the frozen comparison passed a moved SRAM"; exit 1; fi
	grep -q '^revision only: macro u_delineator/u_hdr/u_sram ' $(CHECKS)/moved_sram.log

# The Liberty views against each other, the LEF and the netlist. A revision is held to the base's pins.
check-views: $(CORNER_VIEWS) $(FLOW_BUILD)/8_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	python3 scripts/check_views.py $(FLOW_BUILD) $(FLOW_BUILD) | tee $(FLOW_BUILD)/reports/check_views.txt

# The final stage's abstract, with the same bad cases from the final database.
check-abstract: $(FLOW_BUILD)/8_final.odb
	$(call abstract_checks,$(FLOW_BUILD)/8_final.odb,$(FLOW_BUILD)/8_final.lef,$(FLOW_BUILD)/reports/check_abstract.txt,$(CHECKS)/bad_abstract)

# The check must reject a fast view with the slow tables, a view without a pin and a cut line.
check-views-bad: $(CORNER_VIEWS) $(FLOW_BUILD)/8_final.odb
	python3 tests/cases/bad_views.py $(FLOW_BUILD) $(CHECKS)/bad_views
	for case in slow_tables dropped_pin cut_line; do \
	  if python3 scripts/check_views.py $(FLOW_BUILD) $(CHECKS)/bad_views/$$case > $(CHECKS)/bad_views/$$case.log; then \
	    echo "the view check passed $$case"; exit 1; fi; \
	done
	grep -q '^FAIL order: clock to output ' $(CHECKS)/bad_views/slow_tables.log
	grep -q '^FAIL pins: cpl_ready in 8_final.lef, not in typ' $(CHECKS)/bad_views/dropped_pin.log
	grep -q '^FAIL .*lemongrass_ddp_slow.lib:[0-9]*: unparsed line' $(CHECKS)/bad_views/cut_line.log

checks: feeds check-final reset-x scan-shift check-keepout eco-leaves eco-frozen-bad check-views check-views-bad check-abstract

# Both revisions: the base's sign-off runs beside the build of revision B, and the target fails
# when either sign-off fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
.PHONY: signoff-base

signoff:
	$(MAKE) -k -j2 signoff-base signoff-revisions

signoff-base: views checks
	signoff run signoff/lemongrass_ddp.toml $(SIGNOFF_FLAGS) --out build/signoff/lemongrass_ddp

# Insertion and spread of each clock tree in both modes, one corner a session.
.PHONY: clock-figures

clock-figures: $(FLOW_BUILD)/8_final.odb
	for corner in slow typ fast; do \
	  CORNER=$$corner $(OPENROAD) scripts/clock_figures.tcl | grep '^clock_figures'; \
	done | tee $(FLOW_BUILD)/reports/clock_figures.txt

# Power and area by cell group on the workload, from the per-instance table of the base's power
# check, with the hold buffers in each stage's database. The script fails when the table and the
# groups disagree on a cell, which a table without one register's row must show.
.PHONY: power-groups

POWER_TABLE = build/signoff/lemongrass_ddp/power/instances.tsv
GROUP_STAGES = 6_cts 7_groute 7_postroute 8_final

power-groups: $(FLOW_BUILD)/8_final.odb
	mkdir -p $(CHECKS)
	for stage in $(GROUP_STAGES); do \
	  ODB=$(FLOW_BUILD)/$$stage.odb OUT=$(FLOW_BUILD)/reports/groups_$$stage.tsv $(OPENROAD) scripts/cell_groups.tcl \
	    > $(FLOW_BUILD)/reports/groups_$$stage.log || { tail -3 $(FLOW_BUILD)/reports/groups_$$stage.log; exit 1; }; \
	done
	python3 scripts/power_groups.py $(POWER_TABLE) $(FLOW_BUILD)/reports/groups_8_final.tsv \
	  --stage-holds $(foreach stage,$(GROUP_STAGES),$(stage)=$(FLOW_BUILD)/reports/groups_$(stage).tsv) \
	  | tee $(FLOW_BUILD)/reports/power_groups.txt
	awk -F'\t' '!(dropped == 0 && $$2 == "sg13g2_sdfrbpq_1" && dropped = 1)' $(POWER_TABLE) > $(CHECKS)/power_table_cut.tsv
	if python3 scripts/power_groups.py $(CHECKS)/power_table_cut.tsv $(FLOW_BUILD)/reports/groups_8_final.tsv > /dev/null 2>&1; then \
	  echo "the power grouping passed a table without one register"; exit 1; fi

# Sizing-recovery trial on the base's final database and its sign-off extraction: cells off the
# critical paths step down one drive size where setup slack allows, with the slack, electrical
# misses, area and power (report_power on the workload's activity, same wires) before and after.
# It changes no stage; the swapped cells are not routed again. A swap list naming no cell fails.
.PHONY: sizing-trial

SIZING = $(FLOW_BUILD)/sizing_trial
SIGNOFF_BASE_DIR = build/signoff/lemongrass_ddp

sizing-trial: $(FLOW_BUILD)/8_final.odb
	mkdir -p $(SIZING)
	ODB=$(FLOW_BUILD)/8_final.odb SPEF_DIR=$(SIGNOFF_BASE_DIR)/parasitics GUARD=0.5 KEEP=0.3 OUT=$(SIZING)/swapped.odb \
	  $(OPENROAD) scripts/sizing_trial.tcl > $(SIZING)/trial.log 2>&1 || { tail -5 $(SIZING)/trial.log; exit 1; }
	ODB=$(SIZING)/swapped.odb SWAPS=$(SIZING)/swapped.odb.swaps SPEF_DIR=$(SIGNOFF_BASE_DIR)/parasitics OUT=$(SIZING)/trial.odb \
	  $(OPENROAD) scripts/sizing_revert.tcl > $(SIZING)/revert.log 2>&1 || { tail -5 $(SIZING)/revert.log; exit 1; }
	for db in $(SIGNOFF_BASE_DIR)/layout/final.odb $(SIZING)/trial.odb; do \
	  ODB=$$db SIGNOFF_DIR=$(SIGNOFF_BASE_DIR) $(OPENROAD) scripts/power_trial.tcl > $(SIZING)/power_$$(basename $$db .odb).log 2>&1 \
	    || { tail -5 $(SIZING)/power_$$(basename $$db .odb).log; exit 1; }; \
	done
	grep -h '^sizing_\|^power_trial\|^worst' $(SIZING)/trial.log $(SIZING)/revert.log $(SIZING)/power_final.log $(SIZING)/power_trial.log \
	  | tee $(FLOW_BUILD)/reports/sizing_trial.txt
	: > $(SIZING)/empty.swaps
	if ODB=$(SIZING)/swapped.odb SWAPS=$(SIZING)/empty.swaps SPEF_DIR=$(SIGNOFF_BASE_DIR)/parasitics OUT=$(SIZING)/bad.odb \
	    $(OPENROAD) scripts/sizing_revert.tcl > $(SIZING)/bad.log 2>&1; then \
	  echo "the sizing trial passed an empty swap list"; exit 1; fi

# The sizing-recovery trial routed: every net on a swapped cell is routed again and the base's
# final stage writes the trial's database, netlist and SPEF in $(SIZING)/routed, for a sign-off
# selection in a folder of its own (runs/m02_sizing_trial.rst). It changes no stage. An empty
# swap list fails.
.PHONY: sizing-trial-routed

sizing-trial-routed: sizing-trial
	mkdir -p $(SIZING)/routed/reports
	ODB=$(SIZING)/trial.odb SWAPS=$(SIZING)/trial.odb.swaps OUT=$(SIZING)/routed/7_postroute.odb FLOW_BUILD=$(SIZING)/routed \
	  $(OPENROAD) scripts/sizing_route.tcl > $(SIZING)/routed/route.log 2>&1 || { tail -5 $(SIZING)/routed/route.log; exit 1; }
	FLOW_BUILD=$(SIZING)/routed $(OPENROAD) flow/finish.tcl > $(SIZING)/routed/final.log 2>&1 || { tail -5 $(SIZING)/routed/final.log; exit 1; }
	grep -h '^sizing_route\|^wns\|^tns' $(SIZING)/routed/route.log $(SIZING)/routed/final.log | tee $(FLOW_BUILD)/reports/sizing_trial_routed.txt
	if ODB=$(SIZING)/trial.odb SWAPS=$(SIZING)/empty.swaps OUT=$(SIZING)/routed/bad.odb FLOW_BUILD=$(SIZING)/routed \
	    $(OPENROAD) scripts/sizing_route.tcl > $(SIZING)/routed/bad.log 2>&1; then \
	  echo "the routed sizing trial passed an empty swap list"; exit 1; fi

# Hold-slack correlation between the parasitics that each hold repair reads and those that judge
# it: the tree stage's global routes against the flow's extraction after detailed routing (the
# tree stage's margin), and the flow's extraction of the final database against sign-off's (the
# post-route stage's margin). It changes no stage. A slack list with an unread line fails.
.PHONY: hold-correlation

HOLD_CORR = $(FLOW_BUILD)/hold_correlation

hold-correlation: $(FLOW_BUILD)/8_final.odb
	mkdir -p $(HOLD_CORR)
	ODB=$(FLOW_BUILD)/7_groute.odb SOURCE=groute OUT=$(HOLD_CORR)/groute.txt $(OPENROAD) scripts/hold_slacks.tcl \
	  > $(HOLD_CORR)/groute.log 2>&1 || { tail -5 $(HOLD_CORR)/groute.log; exit 1; }
	ODB=$(FLOW_BUILD)/7_route.odb SOURCE=spef SPEF_PREFIX=$(FLOW_BUILD)/7_route OUT=$(HOLD_CORR)/route.txt \
	  $(OPENROAD) scripts/hold_slacks.tcl > $(HOLD_CORR)/route.log 2>&1 || { tail -5 $(HOLD_CORR)/route.log; exit 1; }
	ODB=$(FLOW_BUILD)/8_final.odb SOURCE=spef SPEF_PREFIX=$(FLOW_BUILD)/8_final OUT=$(HOLD_CORR)/final_flow.txt \
	  $(OPENROAD) scripts/hold_slacks.tcl > $(HOLD_CORR)/final_flow.log 2>&1 || { tail -5 $(HOLD_CORR)/final_flow.log; exit 1; }
	ODB=$(FLOW_BUILD)/8_final.odb SOURCE=spef SIGNOFF_DIR=$(SIGNOFF_BASE_DIR) OUT=$(HOLD_CORR)/final_signoff.txt \
	  $(OPENROAD) scripts/hold_slacks.tcl > $(HOLD_CORR)/final_signoff.log 2>&1 || { tail -5 $(HOLD_CORR)/final_signoff.log; exit 1; }
	{ python3 scripts/hold_correlation.py $(HOLD_CORR)/groute.txt $(HOLD_CORR)/route.txt \
	    --label "tree stage's global routes (7_groute) against the flow's extraction (7_route)" && \
	  python3 scripts/hold_correlation.py $(HOLD_CORR)/final_flow.txt $(HOLD_CORR)/final_signoff.txt \
	    --label "flow's extraction (8_final) against sign-off's parasitics"; } | tee $(FLOW_BUILD)/reports/hold_correlation.txt
	head -n -1 $(HOLD_CORR)/route.txt > $(HOLD_CORR)/bad.txt && echo "fast pin" >> $(HOLD_CORR)/bad.txt
	if python3 scripts/hold_correlation.py $(HOLD_CORR)/groute.txt $(HOLD_CORR)/bad.txt > /dev/null; then \
	  echo "the hold correlation passed a slack list with an unread line"; exit 1; fi

# Worst setup slack through the cones that the revision B ECOs change.
.PHONY: eco-cones

eco-cones: $(FLOW_BUILD)/8_final.odb
	$(OPENROAD) scripts/eco_cones.tcl > $(FLOW_BUILD)/reports/eco_cones.log 2>&1 || { tail -5 $(FLOW_BUILD)/reports/eco_cones.log; exit 1; }
	grep '^eco_cone' $(FLOW_BUILD)/reports/eco_cones.log | tee $(FLOW_BUILD)/reports/eco_cones.txt

# The README's picture of the routed block.
.PHONY: picture

picture: $(FLOW_BUILD)/8_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $(FLOW_BUILD)/8_final.gds doc/img/routed.png 900

# The same picture of revision B's GDS.
picture-revb:
	$(PYTHON_EXE) scripts/gds_picture.py build/eco/revb/8_final.gds doc/img/revb_routed.png 900

# And of ECO b's GDS.
picture-ecob:
	$(PYTHON_EXE) scripts/gds_picture.py build/eco/b/8_final.gds doc/img/ecob_routed.png 900

# ===================================================================== ECO
# ECO_BASE is the routed database that the ECOs start from, and BASE_SYNTH its synthesized
# netlist, which is read from the same folder.
ECO_BASE ?= $(FLOW_BUILD)/8_final.odb
BASE_SYNTH ?= $(dir $(ECO_BASE))1_synth.v
# Eight threads a step, as the base's: ECO a's and revision B's chains are the longest path of
# make signoff, and with four threads a step they took about three of its seven and a half hours.
ECO_OPENROAD = openroad -exit -no_init -threads 8

# Revision sources: the frozen RTL, model and testbench with the ECO patches of eco/ applied to
# a copy, one folder for each ECO alone and one for revision B with both in order.
.PHONY: eco-src eco-synth

ECO_PATCHES_a = $(wildcard eco/a/*.patch)
ECO_PATCHES_b = $(wildcard eco/b/*.patch)
ECO_PATCHES_revb = $(ECO_PATCHES_a) $(ECO_PATCHES_b)
ECO_NAMES_a = a
ECO_NAMES_b = b
ECO_NAMES_revb = a b
FROZEN_SOURCES = $(wildcard rtl/*.sv model/*.sv tb/*.sv) design.json scripts/eco_apply.sh

eco-src: build/eco/src_a/design.json build/eco/src_b/design.json build/eco/src_revb/design.json

.SECONDEXPANSION:
build/eco/src_%/design.json: $(FROZEN_SOURCES) $$(ECO_PATCHES_$$*)
	scripts/eco_apply.sh build/eco/src_$* $(ECO_NAMES_$*)

# The patched RTL through the base's synthesis, for the revisions' equivalence check. Units that
# no patch touches keep their modules from the base's own synthesis. Synthesized again, the
# unchanged digest compactor came out with 18,933 cells against 18,875, and equiv left 148 of
# its registers undecided against the layout.
eco-synth: build/eco/synth_a/1_synth.v build/eco/synth_b/1_synth.v build/eco/synth_revb/1_synth.v

build/eco/synth_%/1_synth.v: build/eco/src_%/design.json flow/config.mk flow/synth_arrays.tcl $(SDC_FILES) \
    $(BASE_SYNTH) scripts/eco_splice.py
	rm -rf build/eco/synth_$*
	mkdir -p build/eco/synth_$*
	VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" TMPDIR=/tmp \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/eco/synth_$*/orfs synth \
	  > build/eco/synth_$*/synth.log 2>&1
	python3 scripts/eco_splice.py build/eco/synth_$*/orfs/results/ihp-sg13g2/lemongrass_ddp/base/1_2_yosys.v \
	  $(BASE_SYNTH) $@ $(ECO_PATCHES_$*)

# ECO b on the base's final database. The tap search finds the base nets that the added logic
# reuses, Yosys maps the added logic with those taps, and eco/b.tcl places and routes it on the
# base. eco/postroute.tcl then sizes up cells and buffers the changed nets on the extraction in a
# session of its own, and again in three more rounds, each on the extraction of the last round's
# routed result (a round whose extraction already meets every limit changes nothing), and the
# base's final stage and views run in the revision's folder.
ECO_B = build/eco/b
ECO_B_BASE ?= $(ECO_BASE)
ECO_B_CHECK = eco/b/marker_check.sv eco/b/marker_place.sv eco/b/section_decode.sv eco/b/event.sv eco/b/greater.sv \
  eco/b/end_check.sv eco/b/end_bit.sv eco/b/live_check.sv eco/b/live_bit.sv eco/b/sum_bit.sv
ECO_B_COUNTER = eco/b/mismatch_counter.sv eco/b/address_pair.sv
FINAL_SCRIPTS = flow/finish.tcl flow/abstract.tcl flow/outline.tcl flow/extract.tcl flow/clock_report.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES)
.PHONY: eco-b

$(ECO_B)/taps.tcl: $(ECO_B_BASE) eco/b/taps.tcl eco/common.tcl
	mkdir -p $(ECO_B)/reports
	ECO_BASE=$(ECO_B_BASE) ECO_BUILD=$(ECO_B) $(ECO_OPENROAD) eco/b/taps.tcl 2>&1 | tee $(ECO_B)/taps.log

$(ECO_B)/marker_check.v: $(ECO_B)/taps.tcl $(ECO_B_CHECK) eco/synth.tcl eco/abc.script
	ECO_TOP=eco_b_marker_check ECO_SOURCES="$(ECO_B_CHECK)" ECO_PARAMETERS=$(ECO_B)/taps.tcl ECO_NETLIST=$@ \
	  yosys -q -c eco/synth.tcl -l $(ECO_B)/marker_check.log

$(ECO_B)/mismatch_counter.v: $(ECO_B)/taps.tcl $(ECO_B_COUNTER) eco/synth.tcl eco/abc.script
	ECO_TOP=eco_b_mismatch_counter ECO_SOURCES="$(ECO_B_COUNTER)" ECO_PARAMETERS=$(ECO_B)/ring_taps.tcl ECO_NETLIST=$@ \
	  yosys -q -c eco/synth.tcl -l $(ECO_B)/mismatch_counter.log

$(ECO_B)/7_route.odb: $(ECO_B_BASE) $(ECO_B)/taps.tcl $(ECO_B)/marker_check.v $(ECO_B)/mismatch_counter.v \
    eco/b.tcl eco/common.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES)
	ECO_BASE=$(ECO_B_BASE) FLOW_BUILD=$(ECO_B) $(ECO_OPENROAD) eco/b.tcl 2>&1 | tee $(ECO_B)/eco.log

$(ECO_B)/7_postroute.odb: $(ECO_B)/7_route.odb eco/postroute.tcl eco/common.tcl flow/extract.tcl eco/clock_slews.tcl
	ECO_NAME=b ECO_POSTROUTE_BUFFERING=1 ECO_POSTROUTE_HOLD=1 ECO_BASE=$(ECO_B_BASE) FLOW_BUILD=$(ECO_B) $(ECO_OPENROAD) eco/postroute.tcl 2>&1 \
	  | tee $(ECO_B)/postroute.log
	for round in 2 3 4; do \
	  ECO_POSTROUTE_ROUND=$$round ECO_NAME=b ECO_POSTROUTE_BUFFERING=1 ECO_POSTROUTE_HOLD=1 ECO_BASE=$(ECO_B_BASE) FLOW_BUILD=$(ECO_B) \
	    $(ECO_OPENROAD) eco/postroute.tcl 2>&1 | tee -a $(ECO_B)/postroute.log; \
	done

$(ECO_B)/8_final.odb: $(ECO_B)/7_postroute.odb $(FINAL_SCRIPTS)
	FLOW_BUILD=$(ECO_B) $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_B)/final.log

$(ECO_B)/reports/eco_timing.txt: $(ECO_B)/8_final.odb eco/timing.tcl
	FLOW_BUILD=$(ECO_B) $(ECO_OPENROAD) eco/timing.tcl 2>&1 | tee $(ECO_B)/timing.log

$(ECO_B)/8_final.gds: $(ECO_B)/8_final.odb
	$(call write_gds,$(ECO_B))

$(ECO_B)/lemongrass_ddp_%.lib: $(ECO_B)/8_final.odb flow/views.tcl $(SDC_FILES)
	CORNER=$* FLOW_BUILD=$(ECO_B) $(ECO_OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_B)/views_$*.log

eco-b: $(ECO_B)/reports/eco_timing.txt $(ECO_B)/8_final.gds $(foreach corner,slow typ fast,$(ECO_B)/lemongrass_ddp_$(corner).lib)

# ECO a on the base's final database, in the same steps as ECO b, with the same post-route rounds.
# eco/a.tcl also frees the base logic that the change leaves without loads and hands it to new
# cells of the same master.
ECO_A = build/eco/a
ECO_A_UPDATE = rtl/ddp_pkg.sv eco/a/placer_update.sv
.PHONY: eco-a

$(ECO_A)/taps.tcl: $(ECO_BASE) eco/a/taps.tcl eco/common.tcl
	mkdir -p $(ECO_A)/reports
	ECO_BASE=$(ECO_BASE) ECO_BUILD=$(ECO_A) $(ECO_OPENROAD) eco/a/taps.tcl 2>&1 | tee $(ECO_A)/taps.log

$(ECO_A)/placer_update.v: $(ECO_A)/taps.tcl $(ECO_A_UPDATE) eco/synth.tcl eco/abc.script
	ECO_TOP=eco_a_placer_update ECO_SOURCES="$(ECO_A_UPDATE)" ECO_PARAMETERS=$(ECO_A)/taps.tcl ECO_NETLIST=$@ ECO_KEEP_STRUCTURE=1 \
	  yosys -q -c eco/synth.tcl -l $(ECO_A)/placer_update.log

$(ECO_A)/cursor_queue.v: $(ECO_A)/taps.tcl eco/a/cursor_queue.sv eco/synth.tcl eco/abc.script
	ECO_TOP=eco_a_cursor_queue ECO_SOURCES=eco/a/cursor_queue.sv ECO_PARAMETERS=$(ECO_A)/select.tcl ECO_NETLIST=$@ \
	  yosys -q -c eco/synth.tcl -l $(ECO_A)/cursor_queue.log

$(ECO_A)/7_route.odb: $(ECO_BASE) $(ECO_A)/taps.tcl $(ECO_A)/placer_update.v $(ECO_A)/cursor_queue.v \
    eco/a.tcl eco/common.tcl flow/setup.tcl flow/rc.tcl $(SDC_FILES)
	ECO_BASE=$(ECO_BASE) FLOW_BUILD=$(ECO_A) $(ECO_OPENROAD) eco/a.tcl 2>&1 | tee $(ECO_A)/eco.log

$(ECO_A)/7_postroute.odb: $(ECO_A)/7_route.odb eco/postroute.tcl eco/common.tcl flow/extract.tcl eco/clock_slews.tcl
	ECO_NAME=a ECO_POSTROUTE_BUFFERING=1 ECO_POSTROUTE_HOLD=1 ECO_BASE=$(ECO_BASE) FLOW_BUILD=$(ECO_A) $(ECO_OPENROAD) eco/postroute.tcl 2>&1 | tee $(ECO_A)/postroute.log
	for round in 2 3 4; do \
	  ECO_POSTROUTE_ROUND=$$round ECO_NAME=a ECO_POSTROUTE_BUFFERING=1 ECO_POSTROUTE_HOLD=1 ECO_BASE=$(ECO_BASE) FLOW_BUILD=$(ECO_A) \
	    $(ECO_OPENROAD) eco/postroute.tcl 2>&1 | tee -a $(ECO_A)/postroute.log; \
	done

$(ECO_A)/8_final.odb: $(ECO_A)/7_postroute.odb $(FINAL_SCRIPTS)
	FLOW_BUILD=$(ECO_A) $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_A)/final.log

$(ECO_A)/reports/eco_timing.txt: $(ECO_A)/8_final.odb eco/timing.tcl
	FLOW_BUILD=$(ECO_A) $(ECO_OPENROAD) eco/timing.tcl 2>&1 | tee $(ECO_A)/timing.log

$(ECO_A)/8_final.gds: $(ECO_A)/8_final.odb
	$(call write_gds,$(ECO_A))

$(ECO_A)/lemongrass_ddp_%.lib: $(ECO_A)/8_final.odb flow/views.tcl $(SDC_FILES)
	CORNER=$* FLOW_BUILD=$(ECO_A) $(ECO_OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_A)/views_$*.log

eco-a: $(ECO_A)/reports/eco_timing.txt $(ECO_A)/8_final.gds $(foreach corner,slow typ fast,$(ECO_A)/lemongrass_ddp_$(corner).lib)

# Revision B: ECO b on ECO a's final database, in a folder of its own. ECO b's base is a variable of
# its own, so that ECO a's rules keep the base's database in the sub-make. It waits for ECO a's final
# database only, so that ECO a's views and timing report run beside it.
REVB = build/eco/revb
.PHONY: revb revisions revision-checks

revb: $(ECO_A)/8_final.odb
	$(MAKE) eco-b ECO_B_BASE=$(ECO_A)/8_final.odb ECO_B=$(REVB)

# Revision B's database comes from the sub-make, so the rules below that read it wait for revb.
ifneq ($(ECO_B),$(REVB))
$(REVB)/8_final.odb $(REVB)/8_final.gds $(REVB)/8_final.v: revb ;
endif

# Constraints of each mode for a revision folder.
build/eco/%/lemongrass_ddp_func.sdc build/eco/%/lemongrass_ddp_shift.sdc: build/eco/%/8_final.odb flow/sdc_views.tcl $(SDC_FILES)
	for mode in func shift; do MODE=$$mode FLOW_BUILD=build/eco/$* $(ECO_OPENROAD) flow/sdc_views.tcl > build/eco/$*/views_$$mode.log 2>&1; done

# The project's own checks on a revision, as on the base. Each was seen to reject its bad
# input on the base (make checks).
define revision_checks
	mkdir -p $(1)/checks $(1)/reports
	STAGE=final ODB=$(1)/8_final.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(1)/reports/check_final.txt
	scripts/reset_x.sh $(1)/8_final.v $(1)/checks/reset_x
	scripts/scan_shift.sh $(1)/8_final.odb $(1)/8_final.v $(1)/checks/scan_shift
	$(PYTHON_EXE) scripts/check_keepout.py $(1)/8_final.gds lemongrass_ddp $(DIE_SIZE)
	BASE_ODB=$(FLOW_BUILD)/8_final.odb ODB=$(1)/8_final.odb $(OPENROAD) scripts/eco_frozen.tcl | tee $(1)/reports/eco_frozen.txt
	python3 scripts/check_views.py $(FLOW_BUILD) $(1) | tee $(1)/reports/check_views.txt
	LEF=$(1)/8_final.lef $(OPENROAD) scripts/check_abstract.tcl | tee $(1)/reports/check_abstract.txt
endef

# Revision B first: under make -j it starts as soon as ECO a's final database is written.
revisions: revb eco-a eco-b eco-synth $(foreach folder,a b revb,build/eco/$(folder)/lemongrass_ddp_func.sdc)

revision-checks: revisions
	$(call revision_checks,$(ECO_A))
	$(call revision_checks,$(ECO_B))
	$(call revision_checks,$(REVB))

# The same checks on one revision folder that is already built (make revision-check-revb).
revision-check-%:
	$(call revision_checks,build/eco/$*)

# Sign-off of revision B in full, and the frozen comparison and budget of each ECO alone. The
# goals read the bench's workload figures and the placement check's die area and cell count, so
# those two checks run with them.
.PHONY: signoff-revisions

signoff-revisions: revision-checks
	status=0; \
	for eco in a b; do \
	  signoff run signoff/lemongrass_ddp_eco_$$eco.toml --only frozen,goals,bench,placement --out build/signoff/lemongrass_ddp_eco_$$eco || status=1; \
	done; \
	signoff run signoff/lemongrass_ddp_revb.toml $(SIGNOFF_FLAGS) --out build/signoff/lemongrass_ddp_revb || status=1; \
	exit $$status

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
	signoff run signoff/lemongrass_ddp.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Every bench run again with the placer's queues watched for overflow, and their peaks.
queue-probe:
	mkdir -p build
	scripts/queue_probe.sh build/queue_probe | tee build/queue_probe.log

# The reading of eco/clock_slews.tcl's report by the ECO post-route rounds, on a good report and
# on five that it must refuse (tests/cases/clock_slew_report.tcl).
.PHONY: check-clock-slew-report
check-clock-slew-report:
	mkdir -p $(CHECKS)
	CHECKS=$(CHECKS)/clock_slew_report $(OPENROAD) tests/cases/clock_slew_report.tcl | tee $(FLOW_BUILD)/clock_slew_report.log

# ====================================================================== CI
# The test command: bench, coverage and mutants, the queue probe, the flow through placement, early
# sign-off, the floorplan and abstract checks, and the reading of the ECOs' clock-slew report.
ci: mutants queue-probe place early check-floorplan check-floorplan-bad check-abstract-placed check-clock-slew-report
