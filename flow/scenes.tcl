# Every mode at each corner of $corners, for repair after the tree
# A mode's scenes come before its SDC, whose port budgets count from the
# registers' mean clock arrival in them.
foreach mode {func shift} {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
source flow/clocking.tcl
foreach mode {func shift} {
  set_mode $mode
  read_sdc -mode $mode constraints/$level.$mode.sdc
  input_hold_uncertainty $mode
}
