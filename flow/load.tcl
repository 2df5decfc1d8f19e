# LIBRARIES
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set corner_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] { read_liberty $lib }

# Stages with a fast corner read its libraries too. Macros with a typical
# view only are read once and serve both corners.
if {[info exists ::env(FAST_LIBS)]} {
  set fast_macro_libs [expr {[info exists ::env(FAST_MACRO_LIBS)] ? $::env(FAST_MACRO_LIBS) : $::env(MACRO_LIBS)}]
  foreach lib [concat $::env(FAST_LIBS) $fast_macro_libs] {
    if {$lib ni $::env(MACRO_LIBS)} { read_liberty $lib }
  }
}
