.PHONY: own-checks-physical check-slvt check-utilization check-channels check-cluster-floorplan check-clock-tree \
  flat-timing cluster-check check-boundary-paths

CHECKS_DIR     ?= build/checks_physical
CHECKS_THREADS ?= 2

# inputs
# The databases are the ones that each level's sign-off configuration names, and the netlists and parasitics are
# those that each level's whole sign-off run wrote.
signoff_file = $(shell sed -nE '/^\[files\]/,/^\[/s/^$2 *= *"(.*)"/\1/p' signoff/$1.toml)
LANE_ODB        ?= $(call signoff_file,rnm_lane,odb)
CLUSTER_ODB     ?= $(call signoff_file,rnm_cluster,odb)
LANE_SIGNOFF    ?= build/signoff/rnm_lane
CLUSTER_SIGNOFF ?= build/signoff/rnm_cluster

# the specification's targets
SLVT_MAX_PCT             ?= 25
UTILIZATION_PCT          ?= 58
UTILIZATION_TOLERANCE    ?= 2
OUTLINE_RATIO            ?= 1.5
OUTLINE_TOLERANCE        ?= 0.005
CHANNEL_MAX_UM           ?= 12
LANE_INSERTION_MAX_PS    ?= 350
LANE_SKEW_MAX_PS         ?= 80
CLUSTER_INSERTION_MAX_PS ?= 595
CLUSTER_SKEW_MAX_PS      ?= 100
CLUSTER_SIGNAL_LAYER_MAX ?= M7
CLUSTER_POWER_LAYERS     ?= M8 M9
FLAT_SETUP_MARGIN_PS     ?= 5

# $(call own_check,tool,script,log,settings)
own_check = mkdir -p $(CHECKS_DIR) && set -o pipefail && \
  $4 $1 -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/$2 2>&1 | tee $(CHECKS_DIR)/$3.log

check-slvt:
	$(call own_check,openroad,check_slvt.tcl,slvt,SLVT_MAX_PCT=$(SLVT_MAX_PCT) LANE_ODB=$(LANE_ODB) \
	  CLUSTER_ODB=$(CLUSTER_ODB))

check-utilization:
	$(call own_check,openroad,check_utilization.tcl,utilization,LANE_ODB=$(LANE_ODB) \
	  UTILIZATION_PCT=$(UTILIZATION_PCT) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  OUTLINE_RATIO=$(OUTLINE_RATIO) OUTLINE_TOLERANCE=$(OUTLINE_TOLERANCE))

check-channels:
	$(call own_check,openroad,check_channels.tcl,channels,CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) CLUSTER_ODB=$(CLUSTER_ODB))

# cluster floorplan, scan and layers
# The expected geometry comes from the cluster's flow settings and the lane's feed points from its sign-off
# configuration. A session that crashes or runs out of time writes a FAIL line of its own.
CLUSTER_CHECK_TIMEOUT ?= 600
CLUSTER_CHECK_ENV = CLUSTER_CONFIG=$(CLUSTER_CONFIG) LANE_SIGNOFF_CONFIG=signoff/rnm_lane.toml \
  CLUSTER_SIGNAL_LAYER_MAX=$(CLUSTER_SIGNAL_LAYER_MAX) CLUSTER_POWER_LAYERS='$(CLUSTER_POWER_LAYERS)'

# $(call guarded_check,script,log,settings)
guarded_check = mkdir -p $(dir $2) && set -o pipefail && ( $3 timeout $(CLUSTER_CHECK_TIMEOUT) openroad -threads 1 \
  -no_init -no_splash -exit scripts/$1 2>&1 || { echo "FAIL  $1 ended with status $$?"; exit 1; } ) | tee $2

check-cluster-floorplan:
	$(call guarded_check,check_cluster_floorplan.tcl,$(CHECKS_DIR)/cluster_floorplan.log,$(CLUSTER_CHECK_ENV) \
	  CLUSTER_ODB=$(CLUSTER_ODB) CHECK_PARTS='floorplan chains routed')

# CI holds the cluster after global placement, where the chains are stitched.
cluster-check: $(CLUSTER)/place/3_2_global_place.odb
	$(call guarded_check,check_cluster_floorplan.tcl,$(CLUSTER)/checks/floorplan.log,$(CLUSTER_CHECK_ENV) \
	  CLUSTER_ODB=$< CHECK_PARTS='floorplan chains')
	$(call guarded_check,check_channels.tcl,$(CLUSTER)/checks/channels.log,CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) CLUSTER_ODB=$<)

# One session for each level, mode and corner. The sessions run side by side, and every one runs even when another
# fails, so one pass lists every miss.
FLAT_ENV = LANE_SIGNOFF=$(LANE_SIGNOFF) CLUSTER_SIGNOFF=$(CLUSTER_SIGNOFF) FLAT_DIR=$(CHECKS_DIR)/flat
CHECKS_JOBS ?= 4
CLOCK_TREE_LANE    := $(foreach corner,SS FF,clock-tree-rnm_lane-$(corner))
CLOCK_TREE_CLUSTER := $(foreach corner,SS FF,clock-tree-rnm_cluster-$(corner))
FLAT_SESSIONS      := $(foreach mode,func scan_shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
.PHONY: $(CLOCK_TREE_LANE) $(CLOCK_TREE_CLUSTER) $(FLAT_SESSIONS)

$(CLOCK_TREE_LANE): clock-tree-rnm_lane-%:
	$(call own_check,sta,check_clock_tree.tcl,clock_tree_rnm_lane_$*,$(FLAT_ENV) LEVEL=rnm_lane MODE=func \
	  CORNER=$* INSERTION_MAX_PS=$(LANE_INSERTION_MAX_PS) SKEW_MAX_PS=$(LANE_SKEW_MAX_PS) \
	  LANE_SKEW_MAX_PS=$(LANE_SKEW_MAX_PS))

$(CLOCK_TREE_CLUSTER): clock-tree-rnm_cluster-%:
	$(call own_check,sta,check_clock_tree.tcl,clock_tree_rnm_cluster_$*,$(FLAT_ENV) LEVEL=rnm_cluster MODE=func \
	  CORNER=$* INSERTION_MAX_PS=$(CLUSTER_INSERTION_MAX_PS) SKEW_MAX_PS=$(CLUSTER_SKEW_MAX_PS) \
	  LANE_SKEW_MAX_PS=$(LANE_SKEW_MAX_PS))

# The mode is the part of the name before the corner.
$(FLAT_SESSIONS): flat-timing-%:
	$(call own_check,sta,flat_timing.tcl,flat_$(subst -,_,$*),$(FLAT_ENV) MODE=$(patsubst %-SS,%,$(patsubst %-FF,%,$*)) \
	  CORNER=$(lastword $(subst -, ,$*)) FLAT_SETUP_MARGIN_PS=$(FLAT_SETUP_MARGIN_PS))

# paths across a lane's edge
# The worst setup paths at SS that cross a lane's edge are timed flat, then again with the lanes' Liberty view as the
# cluster's sign-off times them, and each pair must agree.
BOUNDARY_PATHS    ?= 20
BOUNDARY_AGREE_PS ?= 3
BOUNDARY_ENV = $(FLAT_ENV) LEVEL=rnm_cluster MODE=func CORNER=SS BOUNDARY_PATHS=$(BOUNDARY_PATHS) \
  BOUNDARY_AGREE_PS=$(BOUNDARY_AGREE_PS) BOUNDARY_TABLE=$(CHECKS_DIR)/flat/boundary_paths.tsv

check-boundary-paths:
	$(call own_check,sta,boundary_paths.tcl,boundary_flat,$(BOUNDARY_ENV))
	$(call own_check,sta,boundary_paths.tcl,boundary_model,$(BOUNDARY_ENV) LANE_MODEL=$(LANE_VIEWS)/rnm_lane_slow.lib)

check-clock-tree:
	$(MAKE) --no-print-directory --output-sync=target -k -j $(CHECKS_JOBS) $(CLOCK_TREE_LANE) $(CLOCK_TREE_CLUSTER)

flat-timing:
	$(MAKE) --no-print-directory --output-sync=target -k -j $(CHECKS_JOBS) $(FLAT_SESSIONS)

own-checks-physical:
	$(MAKE) --no-print-directory --output-sync=target -k -j $(CHECKS_JOBS) check-slvt check-utilization \
	  check-channels check-cluster-floorplan check-boundary-paths $(CLOCK_TREE_LANE) $(CLOCK_TREE_CLUSTER) \
	  $(FLAT_SESSIONS)
