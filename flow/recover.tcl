source flow/common.tcl
source flow/corners.tcl

read_db $results/9_finish.odb
set ::clock_tree_built 1
read_modes
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 10_recover.before

# Cells move one Vt flavour up (SLVT to LVT, LVT to RVT), widest slack first, in rounds of falling
# thresholds. A flavour change keeps the footprint and pins, so the routing stays. The cells that
# drive clocks and the lockup latches keep their flavour, so that insertion delay and skew stay.
# fill comes out first and goes back last, so that each gap takes fill again beside the new flavours
remove_fillers
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
    if {[$inst isDoNotTouch]} continue
    if {[regexp {^(ICG|DLL|DHL|TAPCELL|FILLER|DECAP)} $master]} continue
    if {[string match clk* [$inst getName]] || [string match *clkbuf* [$inst getName]]} continue
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    if {$drives_clock} continue
    lappend candidates [$inst getName]
}
puts "recovery candidates: [llength $candidates]"

# every pin counts, since a slower flop also needs a longer setup time at its D pin
proc cell_slack {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slower_master {name} {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        return ""
    }
    set target [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]
    if {[get_lib_cells -quiet */$target] eq ""} {
        return ""
    }
    return $target
}

# A round swaps every candidate above the threshold, then takes back each swap that ends on a path
# under the margin, until none does; reverting only ever restores a state that met the margin.
# Slacks are read for the whole list before any swap, since a swap makes the next read retime.
set swapped {}
foreach threshold $recovery_thresholds {
    set chosen {}
    foreach name $candidates {
        if {[cell_slack $name] > $threshold} {
            lappend chosen $name
        }
    }
    set round {}
    foreach name $chosen {
        set target [slower_master $name]
        if {$target eq ""} continue
        dict set round $name [get_property [get_cells $name] ref_name]
        replace_cell [get_cells $name] [get_lib_cells */$target]
    }
    set taken [dict size $round]
    while {1} {
        set back {}
        dict for {name original} $round {
            if {[cell_slack $name] < $recovery_setup_margin} {
                lappend back $name
            }
        }
        if {![llength $back]} break
        foreach name $back {
            replace_cell [get_cells $name] [get_lib_cells */[dict get $round $name]]
            dict unset round $name
        }
    }
    set swapped [dict merge $swapped $round]
    puts [format "recovery threshold %s ps: %d swapped, %d taken back, worst setup %.1f ps" \
        $threshold [dict size $round] [expr {$taken - [dict size $round]}] [sta::worst_slack -max]]
}
# A slower driver can break the slew limit of a long net or the capacitance limit of its own pin,
# and the higher input capacitance of swapped loads can do the same to a driver that kept its
# flavour. The drivers go back first, and the loads of a net whose driver was not swapped.
# The swaps are keyed by database name, whose bus brackets are escaped, and the pins of the
# report give the timer's names, so each swap is also found by the timer's name.
set timer_names {}
dict for {key original} $swapped {
    dict set timer_names [get_full_name [get_cells $key]] $key
}
proc swap_key {swapped timer_names cell} {
    set name [get_full_name $cell]
    if {![dict exists $timer_names $name]} {
        return ""
    }
    set key [dict get $timer_names $name]
    if {![dict exists $swapped $key]} {
        return ""
    }
    return $key
}
while {1} {
    tee -variable limits -quiet { report_check_types -max_slew -max_capacitance -violators }
    set back {}
    set violations 0
    foreach line [split $limits \n] {
        if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
        incr violations
        set net [get_nets -of_objects [get_pins $pin]]
        set driver_swapped 0
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set name [swap_key $swapped $timer_names [get_cells -of_objects $driver]]
            if {$name ne ""} {
                lappend back $name
                set driver_swapped 1
            }
        }
        if {$driver_swapped} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set name [swap_key $swapped $timer_names [get_cells -of_objects $load]]
            if {$name ne ""} {
                lappend back $name
            }
        }
    }
    if {!$violations} break
    if {![llength $back]} {
        error "recovery left slew or capacitance violations that no swap explains:\n$limits"
    }
    foreach name [lsort -unique $back] {
        replace_cell [get_cells $name] [get_lib_cells */[dict get $swapped $name]]
        dict unset swapped $name
    }
    puts "recovery: [llength [lsort -unique $back]] drivers taken back for slew or capacitance"
}
puts "recovery: [dict size $swapped] flavour changes"

# the swaps must leave hold met
set hold [sta::worst_slack -min]
if {$hold < 0} {
    error "recovery left a hold miss of $hold ps"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
write_verilog $results/10_recover.v
save_stage 10_recover
report_stage 10_recover
set report $results/10_recover.clock.txt
tee -file $report -quiet { report_worst_slack -max -digits 1 }
tee -file $report -append -quiet { report_worst_slack -min -digits 1 }
tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 }
