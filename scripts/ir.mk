.PHONY: ir-maps-lane ir-maps-cluster own-checks-ir

IR         := build/checks_ir
IR_THREADS := 2
IR_SUPPLY  := 0.63
IR_PERIOD  := $(shell jq -r '.clocks[0].period_ns' design.json)

# databases and source points of the sign-off configurations
# Each level is mapped on the database that its configuration signs off, so the sustained map and the power-virus map
# from the sign-off run stand on the same layout.
ir_database = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["odb"])' $1)
ir_sources = $(shell python3 -c 'import sys, tomllib; \
  sources = tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("sources", {}); \
  print(*(f"{net} {layer} {x} {y}" for net, points in sources.items() for layer, x, y in points))' $1)

# cell models from the slow Liberty
# The kit's Verilog cells are sequential UDP tables, which Verilator does not take, so the simulated netlist uses
# models that Yosys builds from Liberty. Liberty gives the clock gate as a state table, which Yosys skips, so its model
# stands in the harness below.
IR_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
IR_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(IR_LIBRARY)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))

$(IR) $(IR)/rnm_lane $(IR)/rnm_cluster:
	mkdir -p $@

$(IR)/cells.v: | $(IR)
	TMPDIR=/tmp yosys -q -l $(IR)/cells.log \
	  -p 'read_liberty -overwrite -ignore_miss_func $(IR_LIBERTY); write_verilog -noattr $@'

# simulation harness
# The window runs from the first to the last clock edge at which lane 0 takes an instruction, as the power virus's
# window covers the issue cycles of its step. Verilator stops with an internal error in V3Localize when it traces this
# bench, so no VCD is written: the netlist's own counter, written with the netlist, counts the transitions instead.
define IR_HARNESS
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

module ir_window;

  real first_ns = -1.0;
  real last_ns = -1.0;

  always @(posedge rnm_cluster_tb.dut.u_lane_0.clk)
    if (rnm_cluster_tb.rst_n && rnm_cluster_tb.dut.u_lane_0.instr_valid) begin
      if (first_ns < 0.0)
        first_ns = $$realtime;
      last_ns = $$realtime;
    end

  final
    $$display("IR window %0.3f %0.3f", first_ns, last_ns);

endmodule

bind rnm_cluster_tb ir_window u_ir_window ();
endef

# The file is rewritten only when its text changes, so an edit elsewhere in this file rebuilds no simulation.
$(IR)/harness.sv: scripts/ir.mk | $(IR)
	$(file >$@.new,$(IR_HARNESS))
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# level settings
IR_ODB_rnm_lane     ?= $(call ir_database,signoff/rnm_lane.toml)
IR_SIGNOFF_rnm_lane ?= build/signoff/rnm_lane
IR_LIMIT_rnm_lane   := 0.4
IR_BIN_rnm_lane     := 1.08
IR_LEFS_rnm_lane    :=
IR_LIBS_rnm_lane    :=
IR_SDC_rnm_lane     := constraints/func/rnm_lane.sdc
IR_SCOPE_rnm_lane   := rnm_cluster_tb.dut.u_lane_0
IR_MACROS_rnm_lane  :=
IR_RTL_rnm_lane     := rtl/rnm_pkg.sv rtl/clock_gate.sv $(shell jq -r '.bench.files[]' designs/rnm_lane.json)

IR_ODB_rnm_cluster     ?= $(call ir_database,signoff/rnm_cluster.toml)
IR_SIGNOFF_rnm_cluster ?= build/signoff/rnm_cluster
IR_LIMIT_rnm_cluster   := 2.0
IR_BIN_rnm_cluster     := 2.0
IR_LEFS_rnm_cluster    := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_VIEWS)/rnm_lane.lef
IR_LIBS_rnm_cluster    := $(foreach corner,slow fast,$(corner) $(IR)/rnm_cluster/fakeram_256x128.lib \
  $(corner) $(IR)/rnm_cluster/rnm_lane_$(corner).lib)
IR_SDC_rnm_cluster     := constraints/func/rnm_cluster.sdc
IR_SCOPE_rnm_cluster   := rnm_cluster_tb.dut
IR_MACROS_rnm_cluster   = fakeram_256x128 5.0 rnm_lane $$(cat $(IR)/rnm_lane/power_mw.txt)
IR_RTL_rnm_cluster     := $(shell jq -r '.files[]' designs/rnm_lane.json) sim/fakeram_256x128.sv \
  $(shell jq -r '.bench.files[]' design.json)

# macro Liberty for power
# OpenSTA seeds activity only at roots and register outputs, and a macro's clocked outputs are neither, so the nets
# behind them would keep no activity, whatever is set on them. The power session therefore reads the macros without
# timing groups, which makes their outputs roots that take the simulated activity. It times nothing.
ir_untimed = awk '/^[ \t]*timing[ \t]*\(/ { skip = 1; depth = 0 } \
  skip { opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed; \
  if (depth <= 0 && opened + closed > 0) skip = 0; next } { print }' $1 > $2

$(IR)/rnm_cluster/fakeram_256x128.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib | $(IR)/rnm_cluster
	$(call ir_untimed,$<,$@)

$(IR)/rnm_cluster/rnm_lane_%.lib: $(LANE_VIEWS)/rnm_lane_%.lib | $(IR)/rnm_cluster
	$(call ir_untimed,$<,$@)

# sustained workload of one level: $(call ir_level,LEVEL)
define ir_level
IR_ENV_$1 = THREADS=$(IR_THREADS) IR_SUPPLY=$(IR_SUPPLY) IR_MACRO_LEFS="$(IR_LEFS_$1)" \
  IR_MACRO_LIBS="$(IR_LIBS_$1)" IR_ODB=$(IR_ODB_$1) IR_OUT=$(IR)/$1

# The database is another flow's target, so it is followed by its content and never remade from here.
$(IR)/$1/database.sig: FORCE | $(IR)/$1
	@$$(call signature,$$@,$(IR_ODB_$1),)

# The netlist and its counter are replaced only when their text changes, as with the harness.
$(IR)/$1/netlist.v: $(IR)/$1/database.sig scripts/ir_sustained.tcl $(filter-out slow fast,$(IR_LIBS_$1))
	set -o pipefail && $$(IR_ENV_$1) IR_NETLIST=$$@.new IR_COUNTER=$(IR)/$1/counter.sv.new IR_SCOPE=$(IR_SCOPE_$1) \
	  openroad -no_init -no_splash -exit scripts/ir_sustained.tcl 2>&1 | tee $(IR)/$1/netlist.log | grep '^netlist:'
	for file in $$@ $(IR)/$1/counter.sv; do \
	  cmp -s $$$$file.new $$$$file && rm $$$$file.new || mv $$$$file.new $$$$file; \
	done

$(IR)/$1/sim/sim: $(IR)/$1/netlist.v $(IR)/cells.v $(IR)/harness.sv $(IR_RTL_$1)
	verilator --binary --timing -j $(IR_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module rnm_cluster_tb -Mdir $(IR)/$1/sim -o sim $(IR)/cells.v $(IR)/harness.sv $(IR_RTL_$1) \
	  $(IR)/$1/netlist.v $(IR)/$1/counter.sv > $(IR)/$1/sim.log 2>&1 || (tail -20 $(IR)/$1/sim.log; exit 1)

# The whole run must pass on the netlist before its window is counted.
$(IR)/$1/window.txt: $(IR)/$1/sim/sim
	$(IR)/$1/sim/sim +test=sustained +period_ns=$(IR_PERIOD) > $(IR)/$1/run.log
	grep -qx 'BENCH PASS' $(IR)/$1/run.log && ! grep -m5 'BENCH FAIL' $(IR)/$1/run.log
	sed -n 's/^IR window //p' $(IR)/$1/run.log | awk '$$$$1 < 0 || $$$$2 <= $$$$1 { exit 1 } { print }' > $$@
	echo "window $$$$(cat $$@) ns"

$(IR)/$1/counts.txt: $(IR)/$1/window.txt
	read from to < $$< && $(IR)/$1/sim/sim +test=sustained +period_ns=$(IR_PERIOD) +ir_from_ns=$$$$from \
	  +ir_to_ns=$$$$to +ir_counts=$$@ > $(IR)/$1/count.log
	! grep -m5 'BENCH FAIL' $(IR)/$1/count.log

$(IR)/$1/power_mw.txt: $(IR)/$1/counts.txt $(filter-out slow fast,$(IR_LIBS_$1))
	set -o pipefail && $$(IR_ENV_$1) IR_SDC=$(IR_SDC_$1) IR_COUNTS=$$< IR_MACROS="$$(IR_MACROS_$1)" \
	  IR_SOURCES="$$(call ir_sources,signoff/$1.toml)" openroad -no_init -no_splash -exit scripts/ir_sustained.tcl \
	  2>&1 | tee $(IR)/$1/ir.log | grep -E '^(activity|power|sources):|^FIGURE|Worstcase|Percentage'
endef

$(eval $(call ir_level,rnm_lane))
$(eval $(call ir_level,rnm_cluster))
$(IR)/rnm_cluster/power_mw.txt: $(IR)/rnm_lane/power_mw.txt

# maps
# The power-virus voltages are the sign-off run's own. The limits are each level's share of the drop at the unscaled
# power, so each map is held to 0.4 % (lane) or 2.0 % (cluster).
ir_maps = \
  python3 scripts/ir_map.py --supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT_$1) --bin-um $(IR_BIN_$1) \
    --title "$1 power virus, $(notdir $(IR_ODB_$1))" --png runs/ir_$1_power_virus.png \
    $(IR_SIGNOFF_$1)/ir/VDD.voltage.csv $(IR_SIGNOFF_$1)/ir/VSS.voltage.csv \
    | tee $(IR)/$1/power_virus.txt; \
  status=$$?; \
  python3 scripts/ir_map.py --supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT_$1) --bin-um $(IR_BIN_$1) \
    --title "$1 sustained, $(notdir $(IR_ODB_$1))" --png runs/ir_$1_sustained.png \
    $(IR)/$1/VDD.voltage.csv $(IR)/$1/VSS.voltage.csv | tee $(IR)/$1/sustained.txt && exit $$status

ir-maps-lane: $(IR)/rnm_lane/power_mw.txt
	set -o pipefail; $(call ir_maps,rnm_lane)

ir-maps-cluster: $(IR)/rnm_cluster/power_mw.txt
	set -o pipefail; $(call ir_maps,rnm_cluster)

own-checks-ir: ir-maps-lane ir-maps-cluster
