source flow/settings.tcl
source $env(LEVEL_SETTINGS)
source $env(PNR_STEPS)
set_thread_count $env(THREADS)
set results $env(FLOW_DIR)

proc read_libraries {} {
    foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_layouts {} {
    read_lef -tech $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef -library $lef
    }
}

# a name that matches nothing or an exception that covers no object stops the flow
proc read_constraints {sdc} {
    tee -variable ::sdc_messages [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $::sdc_messages]
    if {[llength $problems]} {
        error "$sdc: [join $problems {; }]"
    }
}

# unconstrained endpoints, unclocked registers, loops and stray generated clocks stop the flow
proc check_constraints {report} {
    tee -variable ::setup_messages { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    set handle [open $report w]
    puts $handle $::setup_messages
    close $handle
    if {[regexp {Warning|Error} $::setup_messages]} {
        error "constraints leave gaps, see $report"
    }
}

# every supply pin of every instance must sit on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc report_stage {name} {
    set report $::results/$name.timing.txt
    tee -file $report -quiet { report_tns -digits 1 }
    tee -file $report -append -quiet { report_wns -digits 1 }
    tee -file $report -append -quiet { report_design_area }
    tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 }
}
