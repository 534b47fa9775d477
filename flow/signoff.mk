.PHONY: signoff signoff-lane signoff-cluster

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8

# whole sign-off runs
signoff-lane: $(LANE)/final.gds
	signoff run signoff/rnm_lane.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rnm_lane

signoff-cluster: $(CLUSTER)/final/6_final.gds
	signoff run signoff/rnm_cluster.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rnm_cluster

# every level from its sources to GDS, then the command and the project's own checks
# The cluster takes the routed lane's views. Each step runs even when an earlier check fails, so one pass lists every
# miss; the target fails at the end if any step failed, and build/signoff/steps.txt gives each step's exit status.
ROUTED_LANE = LANE_ABSTRACT_ODB=$(LANE)/final.odb LANE_ABSTRACT_SPEF=$(LANE)/views/rnm_lane_%.spef
SIGNOFF_STEPS := lane-route signoff-lane lane-views cluster-gds signoff-cluster \
  own-checks-physical own-checks-sim own-checks-ir

signoff:
	mkdir -p $(SIGNOFF_OUT)
	: > $(SIGNOFF_OUT)/steps.txt
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(ROUTED_LANE); \
	  echo "$$step $$?" >> $(SIGNOFF_OUT)/steps.txt; \
	done
	cat $(SIGNOFF_OUT)/steps.txt
	! grep -qv ' 0$$' $(SIGNOFF_OUT)/steps.txt
