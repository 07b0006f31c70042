source flow/common.tcl

set sdc $env(PORT_SDC)
set role $env(SDC_ROLE)
set report $env(REPORT)

# a hand-off SDC sources nothing and calls no helper
if {$role eq "handoff"} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s} $text] || [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
        error "$sdc sources a file or calls a helper"
    }
} elseif {$role ne "original"} {
    error "SDC_ROLE is original or handoff, not $role"
}

# the corners of the hand-off views; make sdc-readback sets TIMING_CORNERS to one corner a session,
# as sign-off times the block
set corners {ss tt ff}
if {[info exists env(TIMING_CORNERS)]} {
    set corners $env(TIMING_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [dict get [list ss $env(LIB_SLOW) tt $env(LIB_TYPICAL) ff $env(LIB_FAST)] $corner] $env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
# the fast RVT library lacks two XOR arcs of the slow one, as in the flow's corners
suppress_message STA 1122
read_layouts
read_verilog $env(VIEW_NETLIST)
# the hand-off netlist's module carries the level's name
link_design $env(VIEW_NAME)
read_spef $env(SPEF)

# every driver with a load has its wires; the synthesis leaves some adder outputs open
tee -variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> open partial]} {
    error "unexpected parasitic annotation report: $annotation"
}
set drivers [regexp -all -inline -line {^ \S+$} $annotation]
if {[llength $drivers] != $open + $partial} {
    error "parasitic annotation lists [llength $drivers] drivers, not [expr {$open + $partial}]"
}
foreach name $drivers {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {{} NULL}} {
        continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        error "driver $name has loads but no parasitics"
    }
}

if {$role eq "original"} {
    set ::clock_tree_built 1
}
read_constraints $sdc
if {$role eq "handoff" && ([info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival])} {
    error "$sdc left the sign-off helper loaded"
}
set_propagated_clock [all_clocks]
write_sdc -digits 6 [file rootname $report].sdc

# worst setup and hold path of every data port at each corner
proc worst {port direction corner delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $port -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {- - -}
    }
    set end [lindex $ends 0]
    lmap property {slack arrival required} { format %.4f [get_property $end $property] }
}

set handle [open $report w]
puts $handle [join {port direction corner setup_slack setup_arrival setup_required hold_slack hold_arrival hold_required} \t]
foreach direction {input output} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach name [lsort [lmap port $ports { get_full_name $port }]] {
        foreach corner $corners {
            set port [get_ports $name]
            puts $handle [join [concat $name $direction $corner [worst $port $direction $corner max] [worst $port $direction $corner min]] \t]
        }
    }
}
close $handle
