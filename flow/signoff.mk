.PHONY: signoff signoff-lane signoff-cluster

SIGNOFF_OUT        := build/signoff
SIGNOFF_JOBS       ?= 10
SIGNOFF_LANE_JOBS  ?= 4

# whole sign-off runs
# The command exits 0 for OPEN as for PASS, so a run counts as passed only when its last line is SIGNOFF PASS.
# Each whole run writes its figures to runs/signoff.csv.
signed_off = test "$$(jq -r .verdict $1/report.json)" = PASS

signoff-lane: $(LANE)/final.gds
	signoff run signoff/rnm_lane.toml -j $(SIGNOFF_LANE_JOBS) --record --out $(SIGNOFF_OUT)/rnm_lane
	$(call signed_off,$(SIGNOFF_OUT)/rnm_lane)

signoff-cluster: $(CLUSTER)/final/6_final.gds
	signoff run signoff/rnm_cluster.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/rnm_cluster
	$(call signed_off,$(SIGNOFF_OUT)/rnm_cluster)

# every level from its sources to GDS, then the command, the project's own checks and the hand-off views
# The cluster takes the routed lane's views. Each step runs even when an earlier check fails, so one pass lists every
# miss: a step writes its exit status to build/signoff/steps/STEP and always succeeds towards make, and the target
# fails at the end if any step failed. A sign-off step fails on any verdict but SIGNOFF PASS, and its verdict
# stands in the last column. A step after a failed build step (lane-route, lane-views, cluster-gds, views) or after
# a step not run is not run itself, and stands with status 3 and those steps' names, since its own make would build
# their targets again, side by side with the other steps' makes. Steps that don't depend on each other run side by side (the lane's sign-off
# beside the cluster's flow, the simulations beside the cluster's sign-off); build/signoff/steps.txt lists
# each step's exit status and its start and end times.
ROUTED_LANE = LANE_ABSTRACT_ODB=$(LANE)/final.odb LANE_ABSTRACT_SPEF=$(LANE)/views/rnm_lane_%.spef
SIGNOFF_STEPS := lane-route signoff-lane lane-views cluster-gds signoff-cluster \
  own-checks-physical own-checks-sim own-checks-ir views views-check
BUILD_STEPS   := lane-route lane-views cluster-gds views
STEP := $(SIGNOFF_OUT)/steps

$(STEP)/signoff-lane $(STEP)/lane-views: $(STEP)/lane-route
$(STEP)/cluster-gds: $(STEP)/lane-views
$(STEP)/signoff-cluster $(STEP)/own-checks-sim: $(STEP)/cluster-gds
$(STEP)/own-checks-physical $(STEP)/own-checks-ir: $(STEP)/signoff-lane $(STEP)/signoff-cluster
$(STEP)/views: $(STEP)/cluster-gds
$(STEP)/views-check: $(STEP)/views

$(addprefix $(STEP)/,$(SIGNOFF_STEPS)):
	mkdir -p $(STEP) $(SIGNOFF_OUT)/logs
	start=$$(date -u +%FT%TZ); \
	failed=$$(awk -v build=" $(BUILD_STEPS) " '$$2 == 3 || ($$2 != 0 && index(build, " " $$1 " ")) \
	  { printf "%s%s", sep, $$1; sep = "," }' /dev/null $(filter $(STEP)/%,$^)); \
	if [ -n "$$failed" ]; then \
	  echo "$(notdir $@) 3 $$start $$start not_run_after:$$failed" > $@; exit 0; \
	fi; \
	$(MAKE) -j 1 --no-print-directory $(notdir $@) $(ROUTED_LANE) > $(SIGNOFF_OUT)/logs/$(notdir $@).log 2>&1; \
	status=$$?; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_OUT)/logs/$(notdir $@).log | tail -1 | tr ' ' _); \
	echo "$(notdir $@) $$status $$start $$(date -u +%FT%TZ) $${verdict:--}" > $@

signoff:
	rm -rf $(STEP)
	$(MAKE) --no-print-directory -j 3 $(addprefix $(STEP)/,$(SIGNOFF_STEPS))
	cat $(addprefix $(STEP)/,$(SIGNOFF_STEPS)) > $(SIGNOFF_OUT)/steps.txt
	cat $(SIGNOFF_OUT)/steps.txt
	! awk '$$2 != 0 { bad = 1 } END { exit !bad }' $(SIGNOFF_OUT)/steps.txt
