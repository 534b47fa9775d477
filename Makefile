FLOW_HOME ?= /opt/orfs/flow
THREADS   := 8
SHELL     := /bin/bash

export FLOW_HOME THREADS
export PROJECT_DIR := $(CURDIR)

.DEFAULT_GOAL := lane-place

.DELETE_ON_ERROR:
.PHONY: FORCE ci lane-synth lane-floorplan lane-grid lane-scan lane-place lane-check lane-early lane-picture \
  lane-stitch lane-cts lane-route lane-views lane-routed-picture views

# Each stage keeps a signature of its inputs' content, rewritten only when that content changes, so a fresh checkout
# with the same sources reruns nothing.
signature = mkdir -p $(dir $1) && sha256sum $2 > $1.new.$$$$ && echo '$3' >> $1.new.$$$$ \
  && if cmp -s $1.new.$$$$ $1; then rm $1.new.$$$$; else mv $1.new.$$$$ $1; fi

LANE        := build/rnm_lane
LANE_RTL    ?= $(shell jq -r '.files[]' designs/rnm_lane.json)
LANE_CONFIG := flow/lane/config.mk
LANE_SDC    := constraints/func/rnm_lane.sdc
OPEN        := flow/common/open.tcl

# Settings that the platform overwrites are passed on the command line. DFFHQx4 has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LANE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/$(LANE_CONFIG) \
  WORK_HOME=$(PROJECT_DIR)/$(LANE)/synth RESULTS_DIR=$(PROJECT_DIR)/$(LANE)/synth \
  LOG_DIR=$(PROJECT_DIR)/$(LANE)/synth/logs REPORTS_DIR=$(PROJECT_DIR)/$(LANE)/synth/reports \
  OBJECTS_DIR=$(PROJECT_DIR)/$(LANE)/synth/objects NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)' \
  VERILOG_FILES='$(addprefix $(PROJECT_DIR)/,$(LANE_RTL))'

# stage settings from the ORFS configuration
lane_setting = $(shell sed -nE 's/^export +$1 *= *(.*)/\1/p' $(LANE_CONFIG))
LANE_ENV = DONT_USE='$(LANE_DONT_USE)' MIN_ROUTING_LAYER=$(call lane_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call lane_setting,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call lane_setting,MIN_CLK_ROUTING_LAYER)

# openroad stage: $(call lane_stage,script,log[,more settings])
lane_stage = mkdir -p $(LANE)/logs && set -o pipefail && \
  ( time $(LANE_ENV) $3 openroad -no_init -no_splash -exit $1 ) 2>&1 | tee $(LANE)/logs/$2.log

# lane synthesis
$(LANE)/synth.sig: FORCE
	@$(call signature,$@,$(LANE_RTL) designs/rnm_lane.json $(LANE_CONFIG) $(LANE_SDC),$(LANE_DONT_USE))

$(LANE)/synth/1_2_yosys.v: $(LANE)/synth.sig
	rm -rf $(LANE)/synth
	$(LANE_ORFS) synth
	touch $@

lane-synth: $(LANE)/synth/1_2_yosys.v

# lane floorplan, grid, scan swap, placement and setup repair
$(LANE)/floorplan.sig: $(LANE)/synth.sig FORCE
	@$(call signature,$@,$(LANE)/synth.sig $(OPEN) flow/lane/floorplan.tcl,$(subst ','',$(LANE_ENV)))
$(LANE)/grid.sig: $(LANE)/floorplan.sig FORCE
	@$(call signature,$@,$(LANE)/floorplan.sig flow/lane/grid.tcl flow/lane/pdn.tcl)
$(LANE)/scan.sig: $(LANE)/grid.sig FORCE
	@$(call signature,$@,$(LANE)/grid.sig flow/lane/scan.tcl flow/common/scan_swap.tcl)
$(LANE)/place.sig: $(LANE)/scan.sig FORCE
	@$(call signature,$@,$(LANE)/scan.sig flow/lane/place.tcl)
$(LANE)/stitch.sig: $(LANE)/place.sig FORCE
	@$(call signature,$@,$(LANE)/place.sig flow/lane/stitch.tcl flow/lane/chains.tcl)
$(LANE)/repair.sig: $(LANE)/stitch.sig FORCE
	@$(call signature,$@,$(LANE)/stitch.sig flow/lane/repair.tcl)
$(LANE)/report.sig: $(LANE)/repair.sig FORCE
	@$(call signature,$@,$(LANE)/repair.sig flow/lane/report.tcl)
$(LANE)/cts.sig: $(LANE)/repair.sig FORCE
	@$(call signature,$@,$(LANE)/repair.sig flow/lane/cts.tcl flow/lane/clock_report.tcl flow/lane/chains.tcl)
$(LANE)/straps.sig: $(LANE)/cts.sig FORCE
	@$(call signature,$@,$(LANE)/cts.sig flow/lane/straps.tcl flow/lane/pdn.tcl)
$(LANE)/global_route.sig: $(LANE)/straps.sig FORCE
	@$(call signature,$@,$(LANE)/straps.sig flow/lane/global_route.tcl)
$(LANE)/route.sig: $(LANE)/global_route.sig FORCE
	@$(call signature,$@,$(LANE)/global_route.sig flow/lane/route.tcl)
$(LANE)/final.sig: $(LANE)/route.sig FORCE
	@$(call signature,$@,$(LANE)/route.sig flow/lane/final.tcl flow/lane/chains.tcl)

$(LANE)/2_floorplan.odb: $(LANE)/floorplan.sig | $(LANE)/synth/1_2_yosys.v
	$(call lane_stage,flow/lane/floorplan.tcl,2_floorplan)
$(LANE)/3_grid.odb: $(LANE)/grid.sig | $(LANE)/2_floorplan.odb
	$(call lane_stage,flow/lane/grid.tcl,3_grid)
$(LANE)/4_scan.odb: $(LANE)/scan.sig | $(LANE)/3_grid.odb
	$(call lane_stage,flow/lane/scan.tcl,4_scan)
$(LANE)/5_place.odb: $(LANE)/place.sig | $(LANE)/4_scan.odb
	$(call lane_stage,flow/lane/place.tcl,5_place)
$(LANE)/5_stitch.odb: $(LANE)/stitch.sig | $(LANE)/5_place.odb
	$(call lane_stage,flow/lane/stitch.tcl,5_stitch)
$(LANE)/6_repair.odb: $(LANE)/repair.sig | $(LANE)/5_stitch.odb
	$(call lane_stage,flow/lane/repair.tcl,6_repair)
$(LANE)/6_repair.def: $(LANE)/report.sig | $(LANE)/6_repair.odb
	$(call lane_stage,flow/lane/report.tcl,6_report)
$(LANE)/7_cts.odb: $(LANE)/cts.sig | $(LANE)/6_repair.odb
	$(call lane_stage,flow/lane/cts.tcl,7_cts)
$(LANE)/7_straps.odb: $(LANE)/straps.sig | $(LANE)/7_cts.odb
	$(call lane_stage,flow/lane/straps.tcl,7_straps)
$(LANE)/8_global_route.odb: $(LANE)/global_route.sig | $(LANE)/7_straps.odb
	$(call lane_stage,flow/lane/global_route.tcl,8_global_route)
$(LANE)/9_route.odb: $(LANE)/route.sig | $(LANE)/8_global_route.odb
	$(call lane_stage,flow/lane/route.tcl,9_route)
$(LANE)/final.odb: $(LANE)/final.sig | $(LANE)/9_route.odb
	$(call lane_stage,flow/lane/final.tcl,10_final)

# layout stream
# KLayout finds the LEFs of the technology file relative to the DEF, so the file is written beside the DEF. Cells
# stay instances of the kit's layouts.
$(LANE)/final.gds: $(LANE)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LANE)/klayout.lyt --reference-dir $(LANE) \
	  --lef-files $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	set -o pipefail && klayout -zz -rd design_name=rnm_lane -rd in_def=$$(realpath $(LANE)/final.def) \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE)/logs/10_gds.log

# hand-off views
# Each corner is written in an openroad session of its own. The platform has one extraction rule set, so the three
# SPEF files hold the same parasitics.
LANE_VIEWS_DIR := $(LANE)/views
$(LANE_VIEWS_DIR)/rnm_lane_slow.spef: $(LANE)/final.odb flow/lane/views.tcl flow/views/port_wires.tcl
	mkdir -p $(LANE_VIEWS_DIR)
	for corner in slow typical fast; do \
	  $(call lane_stage,flow/lane/views.tcl,11_views_$$corner,VIEW_CORNER=$$corner VIEW_DB=$(LANE)/final.odb \
	    VIEW_DIR=$(LANE_VIEWS_DIR)) || exit 1; \
	done

$(LANE_VIEWS_DIR)/rnm_lane.lef: $(LANE_VIEWS_DIR)/rnm_lane_slow.spef flow/cluster/abstract.tcl constraints/func/rnm_lane.sdc
	for corner in slow typical fast; do \
	  $(call lane_stage,flow/cluster/abstract.tcl,11_abstract_$$corner,ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(LANE_VIEWS_DIR) LANE_ODB=$(LANE)/final.odb LANE_SPEF=$(LANE_VIEWS_DIR)/rnm_lane_$$corner.spef \
	    LANE_SDC=constraints/func/rnm_lane.sdc) || exit 1; \
	done

lane-cts: $(LANE)/7_cts.odb
lane-route: $(LANE)/final.gds
lane-views: $(LANE_VIEWS_DIR)/rnm_lane.lef

lane-floorplan: $(LANE)/2_floorplan.odb
lane-grid: $(LANE)/3_grid.odb
lane-scan: $(LANE)/4_scan.odb
lane-stitch: $(LANE)/5_stitch.odb
lane-place: $(LANE)/6_repair.odb $(LANE)/6_repair.def

# floorplan and scan targets of the placed lane
lane-check: $(LANE)/6_repair.odb
	LANE_DB=$< LANE_CONFIG=$(LANE_CONFIG) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# constraints and taps before routing
lane-early: $(LANE)/6_repair.odb
	signoff run signoff/rnm_lane.toml --early $<

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
lane-picture: $(LANE)/6_repair.def
	klayout -zz -rd def_file=$(LANE)/6_repair.def -rd png_file=runs/rnm_lane_placed.png -rd width_px=720 \
	  -rd lefs="$(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" -r flow/lane/picture.py

lane-routed-picture: $(LANE)/final.odb
	klayout -zz -rd def_file=$(LANE)/final.def -rd png_file=runs/rnm_lane_routed.png -rd width_px=720 \
	  -rd lefs="$(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" -r flow/lane/picture.py

# continuous integration
# Mutants are drawn at the cluster level, whose RTL holds the lane's, so each bench build serves both levels.
ci: lane-check lane-early cluster-early cluster-check
	python3 -m unittest discover -s model -p 'test_*.py'
	signoff run signoff/rnm_lane.toml --only lock,design,bench --out build/signoff/ci_rnm_lane
	signoff run signoff/rnm_cluster.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_rnm_cluster

-include flow/cluster/cluster.mk

-include scripts/checks.mk scripts/sims.mk scripts/ir.mk flow/signoff.mk
-include flow/views.mk
