# clock insertion delay and skew of a database at SS, TT and FF, from each clock pin to every
# register and macro clock pin; a sink's latency is the mean of its early and late arrival
set database $env(DATABASE)
set report_file $env(REPORT)
set max_insertion $env(MAX_INSERTION)
set max_skew $env(MAX_SKEW)

set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners lists [list $env(LIB_SLOW) $env(LIB_TYPICAL) $env(LIB_FAST)] {
    foreach lib [concat $lists $env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $database
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# routed wires are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# register groups reported apart; the first pattern that matches names the group, and the ring
# clock's registers and the macros form groups of their own
set groups {
    lane g_lane*.u_lane.*
    output u_out.*
    ring_tables u_ring.*
}

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

proc group_of {inst clock} {
    if {$clock eq "clk_ring"} {
        return ring_chain
    }
    if {[get_property $inst ref_name] in $::macro_masters} {
        return macro
    }
    foreach {group pattern} $::groups {
        if {[string match $pattern [get_full_name $inst]]} {
            return $group
        }
    }
    return other
}

set sinks [all_registers -clock_pins]

set latencies {}
set unread {}
foreach pin $sinks {
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set found 0
        foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) [rf] ([-\d.]+):([-\d.]+)} $text] {
            dict lappend latencies [list $clock $corner] [list [expr {($early + $late) / 2}] [group_of $inst $clock] [get_full_name $pin]]
            set found 1
            break
        }
        if {!$found} {
            lappend unread "[get_full_name $pin] ($corner)"
        }
    }
}

set handle [open $report_file w]
set failures {}
puts $handle "database $database, [expr {$routed ? {extracted} : {estimated}}] wires"
puts $handle "latency is the mean of the early and late arrival at a sink, in ps"
set clocks [lsort -unique [lmap key [dict keys $latencies] { lindex $key 0 }]]
foreach clock $clocks {
    foreach corner $corners {
        set rows [dict get $latencies [list $clock $corner]]
        set all [lmap row $rows { lindex $row 0 }]
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set skew [expr {$high - $low}]
        puts $handle ""
        puts $handle [format "%s %s: %d sinks, insertion %.1f to %.1f, skew %.1f" $clock $corner [llength $rows] $low $high $skew]
        puts $handle [format "  %-12s %6s %8s %8s %8s  %s" group sinks min mean max latest]
        foreach group [lsort -unique [lmap row $rows { lindex $row 1 }]] {
            set members [lsort -real -index 0 [lmap row $rows { expr {[lindex $row 1] eq $group ? $row : [continue]} }]]
            set values [lmap row $members { lindex $row 0 }]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $handle [format "  %-12s %6d %8.1f %8.1f %8.1f  %s" $group [llength $values] \
                [lindex $values 0] $mean [lindex $values end] [lindex $members end 2]]
        }
        if {$corner eq "ss" && $high > $max_insertion} {
            lappend failures [format "%s insertion %.1f ps at ss over %s" $clock $high $max_insertion]
        }
        if {$skew > $max_skew} {
            lappend failures [format "%s skew %.1f ps at %s over %s" $clock $skew $corner $max_skew]
        }
    }
}
foreach clock {clk_core clk_ring} {
    if {$clock ni $clocks} {
        lappend failures "$clock reaches no sink"
    }
}
if {[llength $unread]} {
    lappend failures "[llength $unread] sinks have no clock arrival, such as [lrange $unread 0 2]"
}
puts $handle ""
puts $handle [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
close $handle

set handle [open $report_file]
puts [read $handle]
close $handle
if {[llength $failures]} {
    exit 1
}
