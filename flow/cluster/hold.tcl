# hold repair with delay cells
# The platform's *xp* exclusion also bars the hold cells HB1xp67 to HB4xp67. Without them the repair after the tree
# took 4,088 buffers, and with them 1,417 HB4xp67 on the same placement. They are freed for hold repair alone, so
# that no other repair picks a weak cell.
proc repair_hold {args} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_R]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}
