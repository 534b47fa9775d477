.PHONY: views views-check

# hand-off views of both levels
# The inputs are the routed databases and layouts, and the lane's views from make lane-views.
VIEWS_DIR           ?= build/views
VIEWS_THREADS       ?= 4
VIEWS_LANE_DB       ?= build/rnm_lane/final.odb
VIEWS_LANE_GDS      ?= build/rnm_lane/final.gds
VIEWS_LANE_DEF      ?= build/rnm_lane/final.def
VIEWS_LANE_VIEWS    ?= build/rnm_lane/views
VIEWS_CLUSTER_DB    ?= build/rnm_cluster/final/6_final.odb
VIEWS_CLUSTER_GDS   ?= build/rnm_cluster/final/6_final.gds
VIEWS_CLUSTER_DEF   ?= build/rnm_cluster/final/6_final.def
VIEWS_CLUSTER_LANE  ?= build/rnm_cluster/lane

VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func scan_shift
VIEWS_LANE    := $(VIEWS_DIR)/rnm_lane
VIEWS_CLUSTER := $(VIEWS_DIR)/rnm_cluster
views_setting = $(shell sed -nE 's/^export +$1 *= *(.*)/\1/p' flow/cluster/config.mk)

# openroad session: $(call views_stage,script,log,settings)
views_stage = mkdir -p $(VIEWS_DIR)/logs $(@D) && set -o pipefail && \
  ( time THREADS=$(VIEWS_THREADS) $3 openroad -no_init -no_splash -exit $1 ) 2>&1 | tee $(VIEWS_DIR)/logs/$2.log

views_files = $1/$2.gds $1/$2.lef $1/$2.v $(foreach corner,$(VIEWS_CORNERS),$1/$2_$(corner).lib $1/$2_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$1/$2_$(mode).sdc)

views: $(call views_files,$(VIEWS_LANE),rnm_lane) $(call views_files,$(VIEWS_CLUSTER),rnm_cluster)

# lane
# The lane's own views are copied. Its constraints of each mode are written here, against the same clock tree.
VIEWS_LANE_COPIES := rnm_lane.lef rnm_lane.v $(foreach corner,$(VIEWS_CORNERS),rnm_lane_$(corner).lib rnm_lane_$(corner).spef)

$(addprefix $(VIEWS_LANE)/,$(VIEWS_LANE_COPIES)): $(VIEWS_LANE)/%: $(VIEWS_LANE_VIEWS)/% $(VIEWS_LANE_VIEWS)/rnm_lane.lef
	mkdir -p $(@D) && cp $< $@

$(VIEWS_LANE)/rnm_lane.gds: $(VIEWS_LANE_GDS)
	mkdir -p $(@D) && cp $< $@

$(VIEWS_LANE)/rnm_lane_%.sdc: $(VIEWS_LANE_DB) $(VIEWS_LANE_VIEWS)/rnm_lane_slow.spef constraints/%/rnm_lane.sdc \
  flow/views/sdc.tcl flow/views/clock_drivers.tcl
	$(call views_stage,flow/views/sdc.tcl,rnm_lane_$*_sdc,VIEW_LEVEL=rnm_lane VIEW_DB=$(VIEWS_LANE_DB) \
	  VIEW_SPEF=$(VIEWS_LANE_VIEWS)/rnm_lane_slow.spef VIEW_SDC=constraints/$*/rnm_lane.sdc VIEW_OUT=$@)

# cluster layout, with the lanes and memories merged
$(VIEWS_CLUSTER)/rnm_cluster.gds: $(VIEWS_CLUSTER_GDS)
	mkdir -p $(@D) && cp $< $@

# cluster abstract with the bumps, netlist and parasitics
# The platform has one extraction rule set, so the SPEF files of the three corners hold the same parasitics, at both
# levels.
$(VIEWS_CLUSTER)/rnm_cluster.lef $(VIEWS_CLUSTER)/rnm_cluster.v $(VIEWS_CLUSTER)/rnm_cluster_slow.spef &: \
  $(VIEWS_CLUSTER_DB) flow/views/cluster.tcl flow/views/port_wires.tcl flow/cluster/config.mk
	$(call views_stage,flow/views/cluster.tcl,rnm_cluster_views,VIEW_DB=$(VIEWS_CLUSTER_DB) VIEW_DIR=$(@D) \
	  $(foreach name,BUMP_PITCH BUMP_ORIGIN BUMP_PAD,$(name)=$(call views_setting,$(name))))

$(VIEWS_CLUSTER)/rnm_cluster_typical.spef $(VIEWS_CLUSTER)/rnm_cluster_fast.spef: $(VIEWS_CLUSTER)/rnm_cluster_slow.spef
	cp $< $@

# cluster timing views, one corner a session
$(VIEWS_CLUSTER)/rnm_cluster_%.lib: $(VIEWS_CLUSTER_DB) $(VIEWS_CLUSTER)/rnm_cluster_%.spef \
  $(VIEWS_CLUSTER_LANE)/rnm_lane_%.lib constraints/func/rnm_cluster.sdc flow/views/liberty.tcl flow/views/libraries.tcl \
  flow/views/clock_drivers.tcl
	$(call views_stage,flow/views/liberty.tcl,rnm_cluster_$*_lib,VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  VIEW_DB=$(VIEWS_CLUSTER_DB) VIEW_SPEF=$(VIEWS_CLUSTER)/rnm_cluster_$*.spef LANE_VIEWS=$(VIEWS_CLUSTER_LANE))

# cluster constraints by mode
$(VIEWS_CLUSTER)/rnm_cluster_%.sdc: $(VIEWS_CLUSTER_DB) $(VIEWS_CLUSTER)/rnm_cluster_slow.spef \
  constraints/%/rnm_cluster.sdc flow/views/sdc.tcl flow/views/clock_drivers.tcl
	$(call views_stage,flow/views/sdc.tcl,rnm_cluster_$*_sdc,VIEW_LEVEL=rnm_cluster VIEW_DB=$(VIEWS_CLUSTER_DB) \
	  LANE_VIEWS=$(VIEWS_CLUSTER_LANE) VIEW_SPEF=$(VIEWS_CLUSTER)/rnm_cluster_slow.spef \
	  VIEW_SDC=constraints/$*/rnm_cluster.sdc VIEW_OUT=$@)

# read-back
# Every view is read as it stands, so a missing one fails here rather than being rebuilt.
views-check:
	python3 flow/views/readback.py --views $(VIEWS_DIR) --lane-def $(VIEWS_LANE_DEF) --cluster-def $(VIEWS_CLUSTER_DEF) \
	  --cluster-lane $(VIEWS_CLUSTER_LANE) --klayout-tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --jobs $(VIEWS_THREADS)
