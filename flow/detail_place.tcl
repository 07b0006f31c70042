source flow/common.tcl

read_libraries
read_db $results/5_scan_stitch.odb
read_constraints $env(SDC_FILE)
check_constraints $results/6_detail_place.constraints.txt
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)

estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# Case analysis holds scan_en constant, so the repair above leaves its tree alone, yet sign-off
# checks the tree's slew. The top nets of the tree span half the die and broke the limit there, so
# the tree is repaired once more with scan_en free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement

# the scan_en tree: each buffer with its cell and input net, each net with its load count
proc scan_enable_tree {} {
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    set tree {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend tree [list buffer [$inst getName] [[$inst getMaster] getName] [$net getName]]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        lappend tree [list net [$net getName] $loads]
    }
    return $tree
}

# The setup repair resizes and rebuffers for area wherever slack is to spare, and the constant
# scan_en nets have slack without end: it took buffers out of the tree and left a net of 43 loads.
# The tree is held while the repair runs, and must come out of it unchanged.
set held [scan_enable_tree]
set held_buffers [get_cells [lmap item [lsearch -all -inline -index 0 $held buffer] { lindex $item 1 }]]
set held_nets [get_nets [lmap item [lsearch -all -inline -index 0 $held net] { lindex $item 1 }]]
set_dont_touch $held_buffers
set_dont_touch $held_nets

estimate_parasitics -placement
report_stage 6_detail_place.before_repair
puts "failing endpoints before the setup repair: [report_failing_paths $results/6_detail_place.before_repair.paths.tsv 100000]"
repair_timing -setup -setup_margin 0

if {[scan_enable_tree] ne $held} {
    error "the setup repair changed the scan_en tree"
}
unset_dont_touch $held_buffers
unset_dont_touch $held_nets
puts "scan_en tree held through the setup repair: [llength $held_buffers] buffers, [llength $held_nets] nets"
detailed_placement
improve_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage 6_detail_place
write_verilog $results/6_detail_place.v
save_stage 6_detail_place
