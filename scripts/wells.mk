.PHONY: check-wells check-wells-bad

WELLS_DIR ?= build/checks_physical

# layouts of the sign-off configurations
wells_gds = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' \
  signoff/$1.toml)
WELLS_LEVELS := rnm_lane rnm_cluster

# $(call wells_check,gds,top,log)
wells_check = mkdir -p $(WELLS_DIR) && set -o pipefail && \
  python3 scripts/check_wells.py $1 $2 2>&1 | tee $(WELLS_DIR)/$3.log

# Every level runs, and the target fails afterwards if either did.
check-wells:
	@status=0; \
	$(foreach level,$(WELLS_LEVELS),( $(call wells_check,$(call wells_gds,$(level)),$(level),wells_$(level)) ) \
	  || status=1;) \
	exit $$status

# lane without the taps of its lower half
# Each tap below the lane's centre line is swapped for the filler of the same library and width, so the rows stay
# whole and only the ties go. The check must then fail on untapped n-wells, not on a read error or a missing tap.
define WELLS_DROP_TAPS
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
half = top.bbox().center().y
lower = [instance for instance in top.each_inst()
         if instance.cell.name.startswith("TAPCELL") and instance.bbox().center().y < half]
for instance in lower:
    instance.cell_index = layout.cell(instance.cell.name.replace("TAPCELL", "FILLER")).cell_index()
layout.write(sys.argv[3])
print(f"{len(lower)} taps swapped for fillers")
endef
export WELLS_DROP_TAPS

$(WELLS_DIR)/wells_bad.gds: $(call wells_gds,rnm_lane)
	mkdir -p $(WELLS_DIR)
	python3 -c "$$WELLS_DROP_TAPS" $< rnm_lane $@

check-wells-bad: $(WELLS_DIR)/wells_bad.gds
	@$(call wells_check,$<,rnm_lane,wells_bad); \
	status=$$?; \
	if [ $$status -ne 0 ] && tail -n 1 $(WELLS_DIR)/wells_bad.log | grep -Eq ', [1-9][0-9]* untapped$$'; then \
	  echo "check-wells-bad: the check fails on the lane without its lower taps, as it must"; \
	else \
	  echo "check-wells-bad: the check did not fail on untapped n-wells (exit $$status)"; exit 1; \
	fi
