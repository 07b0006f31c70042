# slow corner for setup, fast corner for hold; the SRAMs have one typical view for both
define_corners slow fast
foreach lib [concat $env(LIB_SLOW) $env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $env(LIB_FAST) $env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# func is the main mode; shift adds the scan paths, whose hold the repairs must see as well
proc read_modes {} {
    set_mode func
    read_constraints $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(LIB_FAST) $::env(MACRO_LIBS)]
    set_mode func
}

# the fast RVT library lacks the second A-to-Y arc of XOR2x2 and XNOR2x2 that the slow one has, and
# the timer warns on each read of the constraints; those two arcs go untimed at FF
suppress_message STA 1122
