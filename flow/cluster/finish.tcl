source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/route/5_4_swap.odb

# fill
# Plain fillers only, because decaps placed after routing can come too close to the wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $cluster/final/6_final.odb
write_def $cluster/final/6_final.def
write_verilog $cluster/final/6_final.v

# extracted timing, both corners
# The rules have one corner, so both timing corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $cluster/final/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $cluster/final/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func/rnm_cluster.sdc
set_propagated_clock [all_clocks]
source flow/cluster/clock_report.tcl
timing_figures
