# leakage power of a database at TT, in a session with only the typical views loaded
foreach lib [concat $env(LIB_TYPICAL) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $env(DATABASE)
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

tee -variable power -quiet { report_power -digits 4 }
set leakage ""
set macros 0
foreach line [split $power \n] {
    if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        if {$group eq "Total"} {
            set leakage $value
        } else {
            set macros $value
        }
    }
}
if {$leakage eq ""} {
    error "no Total line in the power report"
}
set handle [open $env(REPORT) w]
puts $handle [format "leakage at TT: %.1f uW, standard cells %.1f uW, SRAM macros %.1f uW" \
    [expr {$leakage * 1e6}] [expr {($leakage - $macros) * 1e6}] [expr {$macros * 1e6}]]
puts $handle $power
close $handle
