# LIBRARIES
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set corner_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] { read_liberty $lib }
