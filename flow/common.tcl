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

# a scan_en net split into clusters of nearby loads, each behind a buffer at their centre
proc buffer_level {net cell size level} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= $size} {
        return 0
    }
    set columns [expr {int(ceil(sqrt(double([llength $loads]) / $size)))}]
    set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
    set loads [lsort -integer -index 1 $loads]
    set cluster 0
    for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
        set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
        for {set first 0} {$first < [llength $column]} {incr first $size} {
            set members [lrange $column $first [expr {$first + $size - 1}]]
            set pins [lmap member $members { set iterm [lindex $member 0]; format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / double($::dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] / double($::dbu)}]
            insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap pin $pins {get_pins $pin}] \
                -location [list $x $y] -buffer_name "scan_en_buffer_${level}_$cluster" -net_name "scan_en_${level}_$cluster"
            incr cluster
        }
    }
    return $cluster
}

# Every endpoint that misses setup, one path each: slack, start and end, the cell stages, the
# largest fanout on the path, the net delays' sum and the start-to-end distance. A trial sorts its
# failing paths by unit and cause from this table (scripts/path_causes.py).
# the centre of a pin's instance, or of a port, in um
proc pin_center {name} {
    if {[file dirname $name] ne "."} {
        set name [file dirname $name]
    }
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "no instance or port $name"
        }
        set box [$bterm getBBox]
    }
    set dbu [$block getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc report_failing_paths {report limit} {
    set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set handle [open $report w]
    puts $handle [join {slack_ps start end stages max_fanout net_ps data_ps distance_um} \t]
    set fanouts [dict create]
    foreach end $ends {
        set stages 0
        set max_fanout 0
        set net_ps 0.0
        set first {}
        set last_output {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$first eq {}} {
                set first $arrival
            }
            set name [get_full_name $pin]
            # a port drives the path where it is an input, and loads it where it is an output
            set port [expr {[string first / $name] < 0}]
            if {([get_property $pin direction] eq "output") != $port} {
                incr stages
                if {![dict exists $fanouts $name]} {
                    set net [get_nets -quiet -of_objects $pin]
                    set loads [expr {$net eq {} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
                    dict set fanouts $name $loads
                }
                set max_fanout [expr {max($max_fanout, [dict get $fanouts $name])}]
                set last_output $arrival
            } elseif {$last_output ne {}} {
                set net_ps [expr {$net_ps + $arrival - $last_output}]
                set last_output {}
            }
        }
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        lassign [pin_center $start] x0 y0
        lassign [pin_center $finish] x1 y1
        # the stages leave out the launching register or port
        puts $handle [join [list [format %.1f [get_property $end slack]] $start $finish [expr {$stages - 1}] $max_fanout \
            [format %.1f $net_ps] [format %.1f [expr {$arrival - $first}]] [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]] \t]
    }
    close $handle
    return [llength $ends]
}
