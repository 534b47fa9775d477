.PHONY: own-checks-physical check-slvt check-utilization check-channels check-clock-tree flat-timing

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

# Every session runs, and the target fails afterwards if any did.
FLAT_ENV = LANE_SIGNOFF=$(LANE_SIGNOFF) CLUSTER_SIGNOFF=$(CLUSTER_SIGNOFF) FLAT_DIR=$(CHECKS_DIR)/flat

check-clock-tree:
	@status=0; \
	for corner in SS FF; do \
	  ( $(call own_check,sta,check_clock_tree.tcl,clock_tree_rnm_lane_$$corner,$(FLAT_ENV) LEVEL=rnm_lane \
	      MODE=func CORNER=$$corner INSERTION_MAX_PS=$(LANE_INSERTION_MAX_PS) SKEW_MAX_PS=$(LANE_SKEW_MAX_PS) \
	      LANE_SKEW_MAX_PS=$(LANE_SKEW_MAX_PS)) ) || status=1; \
	  ( $(call own_check,sta,check_clock_tree.tcl,clock_tree_rnm_cluster_$$corner,$(FLAT_ENV) LEVEL=rnm_cluster \
	      MODE=func CORNER=$$corner INSERTION_MAX_PS=$(CLUSTER_INSERTION_MAX_PS) \
	      SKEW_MAX_PS=$(CLUSTER_SKEW_MAX_PS) LANE_SKEW_MAX_PS=$(LANE_SKEW_MAX_PS)) ) || status=1; \
	done; \
	exit $$status

flat-timing:
	@status=0; \
	for mode in func scan_shift; do \
	  for corner in SS FF; do \
	    ( $(call own_check,sta,flat_timing.tcl,flat_$${mode}_$$corner,$(FLAT_ENV) MODE=$$mode CORNER=$$corner) ) \
	      || status=1; \
	  done; \
	done; \
	exit $$status

own-checks-physical:
	@status=0; \
	for check in check-slvt check-utilization check-channels check-clock-tree flat-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
