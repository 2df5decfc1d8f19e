# TIMING SCENES
# From the clock tree on, every stage is timed in func and shift at the slow
# and the fast corner. Shift paths then get hold repair, and the scan enable's
# buffer tree is timed against its own budget.
set slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set fast_libs [concat $::env(FAST_LIBS) $fast_macro_libs]
set modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

proc read_modes {} {
  foreach {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
}

read_modes
foreach {mode sdc} $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set scenes {func_slow func_fast shift_slow shift_fast}
