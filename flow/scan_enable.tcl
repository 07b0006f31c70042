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
# scan_en nets have slack without end: it took buffers out of the tree and left a net of 43 loads at
# placement, and after the clock tree it strung 646 INVx1 rebuffers into it at 800 ps, over the slew
# limit. The tree is held while a repair runs, and must come out of it unchanged.
proc hold_scan_enable_tree {} {
    set held [scan_enable_tree]
    set_dont_touch [get_cells [lmap item [lsearch -all -inline -index 0 $held buffer] { lindex $item 1 }]]
    set_dont_touch [get_nets [lmap item [lsearch -all -inline -index 0 $held net] { lindex $item 1 }]]
    return $held
}

proc release_scan_enable_tree {held} {
    if {[scan_enable_tree] ne $held} {
        error "the repair changed the scan_en tree"
    }
    set buffers [lsearch -all -inline -index 0 $held buffer]
    set nets [lsearch -all -inline -index 0 $held net]
    unset_dont_touch [get_cells [lmap item $buffers { lindex $item 1 }]]
    unset_dont_touch [get_nets [lmap item $nets { lindex $item 1 }]]
    puts "scan_en tree held through the repair: [llength $buffers] buffers, [llength $nets] nets"
}
