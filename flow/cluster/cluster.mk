.PHONY: cluster-synth cluster-abstract cluster-floorplan cluster-macros cluster-grid cluster-scan cluster-place \
  cluster-clock cluster-timing cluster-groute cluster-route cluster-eco cluster-final cluster-gds cluster-routed-picture \
  cluster-bumps cluster-drop \
  cluster-early cluster-early-placed cluster-picture

CLUSTER         := build/rnm_cluster
CLUSTER_CONFIG  := flow/cluster/config.mk
CLUSTER_RTL     ?= $(shell jq -r '.files[]' design.json)
CLUSTER_SDC     := constraints/func/rnm_cluster.sdc constraints/scan_shift/rnm_cluster.sdc
# thread counts of the recorded runs: placement and repair results change with the count
CLUSTER_THREADS ?= 6
CLUSTER_ROUTE_THREADS ?= 12
CLUSTER_ECO_THREADS ?= 6

# Settings that the platform overwrites are passed on the command line. DFFHQx4 has no scan twin.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
CLUSTER_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/$(CLUSTER_CONFIG) \
  WORK_HOME=$(PROJECT_DIR)/$(CLUSTER)/synth RESULTS_DIR=$(PROJECT_DIR)/$(CLUSTER)/synth \
  LOG_DIR=$(PROJECT_DIR)/$(CLUSTER)/synth/logs REPORTS_DIR=$(PROJECT_DIR)/$(CLUSTER)/synth/reports \
  OBJECTS_DIR=$(PROJECT_DIR)/$(CLUSTER)/synth/objects NUM_CORES=$(CLUSTER_THREADS) \
  DONT_USE_CELLS='$(CLUSTER_DONT_USE)' VERILOG_FILES='$(addprefix $(PROJECT_DIR)/,$(CLUSTER_RTL))'

# lane abstract
# The views come from the lane's latest database, one openroad session for each corner: the routed lane with its
# parasitics once make lane-views has written them, else the placed lane, as in CI. A target that needs the cluster
# would otherwise rebuild it on the placed lane's views. % stands for the corner.
ROUTED_LANE_VIEWS := $(wildcard build/rnm_lane/views/rnm_lane_slow.spef)
LANE_ABSTRACT_ODB ?= $(if $(ROUTED_LANE_VIEWS),build/rnm_lane/final.odb,build/rnm_lane/6_repair.odb)
LANE_ABSTRACT_SPEF ?= $(if $(ROUTED_LANE_VIEWS),build/rnm_lane/views/rnm_lane_%.spef)
LANE_ABSTRACT_SPEFS = $(foreach corner,slow typical fast,$(subst %,$(corner),$(LANE_ABSTRACT_SPEF)))
LANE_VIEWS := $(CLUSTER)/lane
CLUSTER_LANE_LEF := $(LANE_VIEWS)/rnm_lane.lef

# stage settings from the ORFS configuration
cluster_setting = $(shell sed -nE 's/^export +$1 *= *(.*)/\1/p' $(CLUSTER_CONFIG))
CLUSTER_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY LANE_CHANNEL_MIN \
  EDGE_CHANNEL SOUTH_CHANNEL NORTH_STRIP SPINE_MARGIN MACRO_HALO M7_STRAP_PITCH BUMP_PITCH BUMP_ORIGIN BUMP_PAD
CLUSTER_ENV = THREADS=$(CLUSTER_THREADS) CLUSTER_DIR=$(CLUSTER) LANE_VIEWS=$(LANE_VIEWS) DONT_USE='$(CLUSTER_DONT_USE)' \
  $(foreach name,$(CLUSTER_SETTINGS),$(name)=$(call cluster_setting,$(name)))

# openroad stage: $(call cluster_stage,script,log[,more settings])
cluster_stage = mkdir -p $(CLUSTER)/logs $(@D) && set -o pipefail && \
  ( time $(CLUSTER_ENV) $3 openroad -no_init -no_splash -exit $1 ) 2>&1 | tee $(CLUSTER)/logs/$2.log

# synthesis
$(CLUSTER)/synth.sig: FORCE
	@$(call signature,$@,$(CLUSTER_RTL) design.json $(CLUSTER_CONFIG) $(CLUSTER_SDC),$(CLUSTER_DONT_USE))

# The slang front end leaves the lane's generate loop variables as parameters on the black box, which OpenSTA
# can't read, so they are dropped from the netlist.
$(CLUSTER)/synth/1_synth.v: $(CLUSTER)/synth.sig
	rm -rf $(CLUSTER)/synth
	$(CLUSTER_ORFS) $(PROJECT_DIR)/$(CLUSTER)/synth/1_2_yosys.v
	perl -0pe 's/rnm_lane #\(.*?\n  \) /rnm_lane /gs' $(CLUSTER)/synth/1_2_yosys.v > $@
	@grep -E ' cells$$' $(CLUSTER)/synth/reports/synth_stat.txt

cluster-synth: $(CLUSTER)/synth/1_synth.v

$(LANE_VIEWS)/abstract.sig: FORCE
	@$(call signature,$@,$(LANE_ABSTRACT_ODB) $(LANE_ABSTRACT_SPEFS) constraints/func/rnm_lane.sdc flow/cluster/abstract.tcl)

$(CLUSTER_LANE_LEF): $(LANE_VIEWS)/abstract.sig
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  $(call cluster_stage,flow/cluster/abstract.tcl,abstract_$$corner,ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(LANE_VIEWS) LANE_ODB=$(LANE_ABSTRACT_ODB) LANE_SPEF=$(subst %,$$corner,$(LANE_ABSTRACT_SPEF)) \
	    LANE_SDC=constraints/func/rnm_lane.sdc) || exit 1; \
	done

cluster-abstract: $(CLUSTER_LANE_LEF)

# The ECO's setup of the lanes' inputs at their own slew takes a second slow view with this edge at every input.
LANE_EDGE_PS  ?= 150
LANE_EDGE_LIB := $(LANE_VIEWS)/rnm_lane_slow_edge.lib

$(LANE_VIEWS)/edge.sig: FORCE
	@$(call signature,$@,$(LANE_ABSTRACT_ODB) $(subst %,slow,$(LANE_ABSTRACT_SPEF)) constraints/func/rnm_lane.sdc \
	  flow/cluster/abstract.tcl flow/cluster/abstract_edge.tcl,$(LANE_EDGE_PS))

$(LANE_EDGE_LIB): $(LANE_VIEWS)/edge.sig
	mkdir -p $(LANE_VIEWS)
	$(call cluster_stage,flow/cluster/abstract_edge.tcl,abstract_edge,ABSTRACT_CORNER=slow ABSTRACT_DIR=$(LANE_VIEWS) \
	  LANE_ODB=$(LANE_ABSTRACT_ODB) LANE_SPEF=$(subst %,slow,$(LANE_ABSTRACT_SPEF)) LANE_SDC=constraints/func/rnm_lane.sdc \
	  ABSTRACT_EDGE_PS=$(LANE_EDGE_PS) ABSTRACT_EDGE_LIB=$(LANE_EDGE_LIB))

# floorplan, macros, grid, scan swap and placement
cluster_step = $(CLUSTER)/$1.sig: $2 FORCE ; @$$(call signature,$$@,$2 flow/cluster/$1.tcl flow/common/open.tcl flow/cluster/open.tcl flow/cluster/geometry.tcl $(CLUSTER_CONFIG))
$(eval $(call cluster_step,floorplan,$(CLUSTER)/synth.sig $(LANE_VIEWS)/abstract.sig))
$(eval $(call cluster_step,macros,$(CLUSTER)/floorplan.sig))
$(eval $(call cluster_step,grid,$(CLUSTER)/macros.sig))
$(eval $(call cluster_step,scan,$(CLUSTER)/grid.sig flow/common/scan_swap.tcl))
$(eval $(call cluster_step,global_place,$(CLUSTER)/scan.sig flow/cluster/strip.tcl flow/cluster/clock_report.tcl \
  flow/cluster/chains.tcl))
$(eval $(call cluster_step,detail_place,$(CLUSTER)/global_place.sig))
$(eval $(call cluster_step,repair,$(CLUSTER)/detail_place.sig flow/cluster/report.tcl flow/cluster/clock_report.tcl))

$(CLUSTER)/floorplan/2_1_floorplan.odb: $(CLUSTER)/floorplan.sig | $(CLUSTER)/synth/1_synth.v $(CLUSTER_LANE_LEF)
	$(call cluster_stage,flow/cluster/floorplan.tcl,2_1_floorplan)
$(CLUSTER)/floorplan/2_2_macros.odb: $(CLUSTER)/macros.sig | $(CLUSTER)/floorplan/2_1_floorplan.odb
	$(call cluster_stage,flow/cluster/macros.tcl,2_2_macros)
$(CLUSTER)/floorplan/2_3_grid.odb: $(CLUSTER)/grid.sig | $(CLUSTER)/floorplan/2_2_macros.odb
	$(call cluster_stage,flow/cluster/grid.tcl,2_3_grid)
$(CLUSTER)/place/3_1_scan.odb: $(CLUSTER)/scan.sig | $(CLUSTER)/floorplan/2_3_grid.odb
	$(call cluster_stage,flow/cluster/scan.tcl,3_1_scan)
$(CLUSTER)/place/3_2_global_place.odb: $(CLUSTER)/global_place.sig | $(CLUSTER)/place/3_1_scan.odb
	$(call cluster_stage,flow/cluster/global_place.tcl,3_2_global_place)
$(CLUSTER)/place/3_3_detail_place.odb: $(CLUSTER)/detail_place.sig | $(CLUSTER)/place/3_2_global_place.odb
	$(call cluster_stage,flow/cluster/detail_place.tcl,3_3_detail_place)
$(CLUSTER)/place/3_place.odb: $(CLUSTER)/repair.sig | $(CLUSTER)/place/3_3_detail_place.odb
	$(call cluster_stage,flow/cluster/repair.tcl,3_4_repair)
	$(call cluster_stage,flow/cluster/report.tcl,3_report)

cluster-floorplan: $(CLUSTER)/floorplan/2_1_floorplan.odb
cluster-macros: $(CLUSTER)/floorplan/2_2_macros.odb
cluster-grid: $(CLUSTER)/floorplan/2_3_grid.odb
cluster-scan: $(CLUSTER)/place/3_1_scan.odb
cluster-place: $(CLUSTER)/place/3_place.odb

# clock tree, repair after the tree, routing and fill
$(eval $(call cluster_step,clock,$(CLUSTER)/repair.sig flow/cluster/clock_report.tcl flow/cluster/clock_leaves.tcl flow/cluster/strip.tcl \
  flow/cluster/chains.tcl))
$(eval $(call cluster_step,timing,$(CLUSTER)/clock.sig flow/cluster/strip.tcl flow/cluster/clock_report.tcl \
  flow/cluster/hold.tcl))
$(eval $(call cluster_step,groute,$(CLUSTER)/timing.sig flow/cluster/clock_report.tcl flow/cluster/clock_leaves.tcl \
  flow/cluster/clock_trim.tcl flow/cluster/route_setup.tcl flow/cluster/route_layers.tcl flow/cluster/trunk_route.tcl \
  flow/cluster/strip.tcl flow/cluster/hold.tcl))
$(eval $(call cluster_step,droute,$(CLUSTER)/groute.sig))
$(eval $(call cluster_step,eco,$(CLUSTER)/droute.sig flow/cluster/extract.tcl flow/cluster/route_setup.tcl \
  flow/cluster/route_layers.tcl flow/cluster/clock_report.tcl flow/cluster/clock_leaves.tcl flow/cluster/strip.tcl \
  flow/cluster/slew.tcl flow/cluster/trunk_spacing.tcl flow/cluster/hold.tcl flow/cluster/lane_inputs.tcl \
  $(LANE_VIEWS)/edge.sig))
$(eval $(call cluster_step,swap,$(CLUSTER)/eco.sig flow/cluster/extract.tcl flow/cluster/slew.tcl \
  flow/cluster/lane_inputs.tcl $(LANE_VIEWS)/edge.sig))
$(eval $(call cluster_step,finish,$(CLUSTER)/swap.sig flow/cluster/clock_report.tcl))

$(CLUSTER)/cts/4_1_clock.odb: $(CLUSTER)/clock.sig | $(CLUSTER)/place/3_place.odb
	$(call cluster_stage,flow/cluster/clock.tcl,4_1_clock)
$(CLUSTER)/cts/4_2_timing.odb: $(CLUSTER)/timing.sig | $(CLUSTER)/cts/4_1_clock.odb
	$(call cluster_stage,flow/cluster/timing.tcl,4_2_timing)
$(CLUSTER)/route/5_1_groute.odb: $(CLUSTER)/groute.sig | $(CLUSTER)/cts/4_2_timing.odb
	$(call cluster_stage,flow/cluster/clock_trim.tcl,5_0_trim)
	$(call cluster_stage,flow/cluster/groute.tcl,5_1_groute)
$(CLUSTER)/route/5_2_route.odb: $(CLUSTER)/droute.sig | $(CLUSTER)/route/5_1_groute.odb
	$(call cluster_stage,flow/cluster/droute.tcl,5_2_droute,THREADS=$(CLUSTER_ROUTE_THREADS))
$(CLUSTER)/route/5_3_eco.odb: $(CLUSTER)/eco.sig | $(CLUSTER)/route/5_2_route.odb $(LANE_EDGE_LIB)
	$(call cluster_stage,flow/cluster/extract.tcl,5_3_extract,EXTRACT_DB=$(CLUSTER)/route/5_2_route.odb \
	  EXTRACT_SPEF=$(CLUSTER)/route/5_2_route.spef)
	$(call cluster_stage,flow/cluster/eco.tcl,5_3_eco,THREADS=$(CLUSTER_ECO_THREADS) LANE_EDGE_PS=$(LANE_EDGE_PS) \
	  LANE_EDGE_LIB=$(LANE_EDGE_LIB))
$(CLUSTER)/route/5_4_swap.odb: $(CLUSTER)/swap.sig | $(CLUSTER)/route/5_3_eco.odb $(LANE_EDGE_LIB)
	$(call cluster_stage,flow/cluster/extract.tcl,5_4_extract,EXTRACT_DB=$(CLUSTER)/route/5_3_eco.odb \
	  EXTRACT_SPEF=$(CLUSTER)/route/5_3_eco.spef)
	$(call cluster_stage,flow/cluster/swap.tcl,5_4_swap,LANE_EDGE_PS=$(LANE_EDGE_PS) LANE_EDGE_LIB=$(LANE_EDGE_LIB))
$(CLUSTER)/final/6_final.odb: $(CLUSTER)/finish.sig | $(CLUSTER)/route/5_4_swap.odb
	$(call cluster_stage,flow/cluster/finish.tcl,6_finish)

cluster-clock: $(CLUSTER)/cts/4_1_clock.odb
cluster-timing: $(CLUSTER)/cts/4_2_timing.odb
cluster-groute: $(CLUSTER)/route/5_1_groute.odb
cluster-route: $(CLUSTER)/route/5_2_route.odb
cluster-eco: $(CLUSTER)/route/5_4_swap.odb
cluster-final: $(CLUSTER)/final/6_final.odb

# gds
# The lane and the kit's cells are merged as instances. The technology file names its LEFs relative to the DEF's
# folder, and the memory has no layout of its own.
CLUSTER_LANE_GDS ?= build/rnm_lane/final.gds
CLUSTER_GDS_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram_256x128.lef $(CLUSTER_LANE_LEF)
CLUSTER_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CLUSTER)/gds.sig: $(CLUSTER)/finish.sig FORCE
	@$(call signature,$@,$(CLUSTER)/finish.sig $(CLUSTER_LANE_GDS))

$(CLUSTER)/final/6_final.gds: $(CLUSTER)/gds.sig | $(CLUSTER)/final/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(CLUSTER)/final/klayout.lyt --reference-dir $(CLUSTER)/final --lef-files $(CLUSTER_GDS_LEFS)
	set -o pipefail && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rnm_cluster \
	  -rd in_def=$(CLUSTER)/final/6_final.def -rd in_files="$(CLUSTER_GDS_CELLS) $(CLUSTER_LANE_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(CLUSTER)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(CLUSTER)/logs/6_gds.log

cluster-gds: $(CLUSTER)/final/6_final.gds

cluster-routed-picture: $(CLUSTER)/final/6_final.gds
	klayout -b -rd gds=$< -rd png=runs/rnm_cluster_routed.png -rd width=1000 -rd height_ratio=0.523 \
	  -r flow/cluster/routed_picture.py

# bumps and the flow's own drop analysis
# The bump script rewrites the two source lines of signoff/rnm_cluster.toml. The lane views carry no power, so the
# flow's analysis gives each lane an estimate; sign-off takes the lane's own run.
CLUSTER_LANE_POWER_MW ?= 25
cluster-bumps: $(CLUSTER)/floorplan/2_3_grid.odb
	$(call cluster_stage,flow/cluster/bumps.tcl,bumps)

cluster-drop: $(CLUSTER)/final/6_final.odb cluster-bumps
	$(call cluster_stage,flow/cluster/drop.tcl,drop,DROP_DB=$< LANE_POWER_MW=$(CLUSTER_LANE_POWER_MW))

# early sign-off
# CI places only the lane, so it holds the cluster's constraints to their limits on the synthesized netlist, with
# the lane's views that the configuration names. The placed database holds lockup latches fed by lane scan outputs,
# which the views time only once the lane's chains are stitched.
cluster-early: $(CLUSTER)/synth/1_synth.v $(CLUSTER_LANE_LEF)
	signoff run signoff/rnm_cluster.toml --early $< --out $(CLUSTER)/signoff_early

cluster-early-placed: $(CLUSTER)/place/3_place.odb
	signoff run signoff/rnm_cluster.toml --early $< --out $(CLUSTER)/signoff_early_placed

cluster-picture: $(CLUSTER)/place/3_place.odb
	$(call cluster_stage,flow/cluster/picture.tcl,picture)
	klayout -b -rd rects=$(CLUSTER)/place/3_place.rects -rd png=runs/rnm_cluster_placed.png -rd width=900 \
	  -r flow/cluster/picture.py
