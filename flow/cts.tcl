source flow/common.tcl
source flow/corners.tcl
source flow/scan_enable.tcl

read_db $results/6_detail_place.odb
set_mode func
read_constraints $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
# the platform's clock wire values are those of thin layers, so estimates take M5, the middle of the
# clock's M4 to M7
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $iterm $x $y
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [pin_xy $iterm]
        }
    }
    return $loads
}

proc centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# halves a group of sinks across its longer side until each part holds at most size sinks
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1] $size] [split_sinks [lrange $sorted $half end] $size]
}

proc move_loads {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc add_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_at $inst $x $y
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# a side gate drives its banks alone, so it takes the place of a leaf buffer, sized for the bank's
# clock pins, and a leaf buffer left without loads goes
proc lift_side_gate {gate} {
    $gate swapMaster [$::db findMaster $::side_gate_cell]
    set leaf [driver_of [[$gate findITerm CLK] getNet]]
    if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} return
    set below [[$leaf findITerm Y] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
    if {[llength [$below getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $below
    }
}

# sram clock pins come off the tree while it is built, and are hung on it afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# clock gates cloned to the leaf level: each clone drives one compact group of registers, so a gated
# register sees a gate where a free one sees the tree's last buffer
foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set groups [split_sinks [loads_of $gated] $gate_cluster_size]
    if {[llength [lindex $groups 0]] == 0} continue
    place_at $gate {*}[centroid [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        move_loads $group $net
        place_at $clone {*}[centroid $group]
    }
    puts "clock gate [$gate getName]: [llength $groups] leaf gates"
}

# The clones share their gate's scan_en net, which no repair buffers while scan_en is held by case
# analysis, and a lane's 128 clones broke the slew limit there. Each such net is split again by location.
set gate_scan_enables {}
foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm SE] getNet]
    if {$net ne "NULL"} {
        lappend gate_scan_enables $net
    }
}
set index 0
foreach net [lsort -unique $gate_scan_enables] {
    for {set level 0} {[buffer_level $net BUFx4_ASAP7_75t_R $max_fanout "gate${index}_$level"] > 0} {incr level} {}
    incr index
}

# trunk: from the clk_core pin east along the south rows, then north to the centroid of the sinks
set port_net [[$block findBTerm clk_core] getNet]
set sinks [loads_of $port_net]
lassign [centroid $sinks] centre_x centre_y
set pin_box [[$block findBTerm clk_core] getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set core [$block getCoreArea]
set start_y [expr {[$core yMin] + 2 * [dbu $row_height]}]
set east_run [expr {abs($centre_x - $start_x)}]
set north_run [expr {abs($centre_y - $start_y)}]
set trunk_length [expr {$east_run + $north_run}]
set steps [expr {max(1, int(ceil([um $trunk_length] / $trunk_step)))}]
set master [$db findMaster $trunk_buffer]
set trunk_nets {}
set input $port_net
for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$trunk_length * $step / $steps}]
    if {$along <= $east_run} {
        set x [expr {$start_x + ($centre_x > $start_x ? $along : -$along)}]
        set y $start_y
    } else {
        set x $centre_x
        set y [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * ($along - $east_run)}]
    }
    set buffer [add_buffer clk_core_trunk_$step $master $input $x $y]
    set input [[$buffer findITerm Y] getNet]
    lappend trunk_nets $input
}
puts [format "clock trunk: %d buffers over %.1f um to the sink centroid at %.1f, %.1f" \
    [expr {$steps + 1}] [um $trunk_length] [um $centre_x] [um $centre_y]]

# H-tree: a branch buffer west and east of the centroid, each feeding a tap in its two quadrants
set quadrants {}
foreach sink $sinks {
    set side [expr {[lindex $sink 1] < $centre_x ? "west" : "east"}]
    set half [expr {[lindex $sink 2] < $centre_y ? "south" : "north"}]
    dict lappend quadrants $half$side $sink
}
set tap_nets {}
foreach side {west east} {
    set taps {}
    foreach half {south north} {
        dict set taps $half [centroid [dict get $quadrants $half$side]]
    }
    set branch_x [expr {([lindex [dict get $taps south] 0] + [lindex [dict get $taps north] 0]) / 2}]
    set branch [add_buffer clk_core_branch_$side $master $input $branch_x $centre_y]
    lappend trunk_nets [[$branch findITerm Y] getNet]
    foreach half {south north} {
        set tap_y [lindex [dict get $taps $half] 1]
        set tap [add_buffer clk_core_tap_$half$side $master [[$branch findITerm Y] getNet] $branch_x $tap_y]
        set net [[$tap findITerm Y] getNet]
        move_loads [dict get $quadrants $half$side] $net
        lappend tap_nets [$net getName]
        puts [format "clock tap %s%s: %d sinks at %.1f, %.1f" $half $side \
            [llength [dict get $quadrants $half$side]] [um $branch_x] [um $tap_y]]
    }
}

# trunk and H-tree on the two upper clock layers, at double width and spacing, and kept as built
create_ndr -name clock_trunk -width *$trunk_rule_width -spacing *$trunk_rule_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_net_layers $trunk_layers [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
    if {[string match clk_core_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
global_connect
detailed_placement

# trees below the taps, and the ring clock's own tree from its pin
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tap_nets clk_ring] -buf_list $clock_buffers \
    -sink_clustering_size $sink_cluster_size -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# srams: a queue bank goes back behind its side gate; the others get a leaf buffer of their own,
# fed from the net above the nearest leaf buffer, so that they sit as deep as the registers
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } elseif {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend leaves $driver
    }
}
# a side gate of two lanes drives two banks and is lifted once
set lifted {}
foreach {iterm net} $sram_clocks {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^ICG} [[$driver getMaster] getName]]} {
        $iterm connect $net
        if {$driver ni $lifted} {
            lift_side_gate $driver
            lappend lifted $driver
        }
        continue
    }
    lassign [pin_xy $iterm] - x y
    set distances [lmap leaf $leaves {
        set box [$leaf getBBox]
        list [expr {hypot([$box xMin] - $x, [$box yMin] - $y)}] $leaf
    }]
    set nearest [lindex [lsort -real -index 0 $distances] 0 1]
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_leaf"
    set buffer [add_buffer $name [$nearest getMaster] [[$nearest findITerm A] getNet] $x $y]
    $iterm connect [[$buffer findITerm Y] getNet]
}

# the placer put each side gate by its enable logic; it goes to its banks' clock pins, so that the
# long wire hangs on the tree's buffer and not on the gate
foreach gate $lifted {
    place_at $gate {*}[centroid [loads_of [[$gate findITerm GCLK] getNet]]]
}
global_connect
detailed_placement

# The four taps' trees are built apart, each as deep as its own sinks need, so that whole trees
# arrive apart: in run 007 C at two lanes the taps' median sinks came at 218, 221, 243 and 261 ps at
# SS while the taps themselves were within 8 ps, and the skew was 81.9 ps. Each earlier tap is held
# back by buffers before its input, one a round, until its median sink comes within the tolerance
# of the latest tap's median as first measured; that tap gets none, so the aim stays fixed and each
# other tap ends within the tolerance of it, below or above. A sink's latency is the mean of its
# early and late arrival at SS.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set sinks [concat $sinks [tree_sinks [[$inst findITerm Y] getNet]]]
        } elseif {[regexp {^ICG} $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set sinks [concat $sinks [tree_sinks [[$inst findITerm GCLK] getNet]]]
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc median_latency {pins} {
    set latencies {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
        if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "tap balance: no clk_core arrival at $pin"
        }
        lappend latencies [expr {($early + $late) / 2}]
    }
    lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]
}

proc hold_back {tap index} {
    set pin [$tap findITerm A]
    set input [$pin getNet]
    set name "[$tap getName]_hold_$index"
    set buffer [odb::dbInst_create $::block [$::db findMaster $::tap_hold_buffer] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    # the tap is kept as built by the repairs, and is freed only to be moved behind the new buffer
    $tap setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $tap setDoNotTouch 1
    lassign [pin_xy $pin] - x y
    place_at $buffer $x $y
    set_dont_touch [get_cells $name]
}

set taps {}
foreach inst [$block getInsts] {
    if {[string match clk_core_tap_* [$inst getName]]} {
        lappend taps $inst
    }
}
set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
set tap_sinks [lmap tap $taps { tree_sinks [[$tap findITerm Y] getNet] }]
set held [dict create]
set_propagated_clock [all_clocks]
for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set medians [lmap pins $tap_sinks { median_latency $pins }]
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}$medians]
    }
    puts "tap balance round $round: [join [lmap tap $taps median $medians {format {%s %.1f ps} [$tap getName] $median}] {, }]"
    set short [lmap tap $taps median $medians { expr {$latest - $median > $tap_balance_tolerance ? $tap : [continue]} }]
    if {![llength $short]} break
    if {$round == $tap_balance_rounds} {
        error "tap balance: [llength $short] taps still early after $round rounds"
    }
    foreach tap $short {
        dict incr held [$tap getName]
        hold_back $tap [dict get $held [$tap getName]]
    }
}
puts "tap balance: [expr {[dict size $held] ? [join [lmap {name count} $held {format {%s %d} $name $count}] {, }] : {none}}] buffers added"

# A side gate or an SRAM's own leaf buffer stands where a leaf buffer stood, but drives clock pins
# of 25 fF or more, so its SRAMs came up to 26 ps after the latest registers (run 007 C at two
# lanes: 297.1 ps against 271.3 ps at SS). Such a driver moves one level up the tree, onto the net
# above the buffer that feeds it, while its SRAM arrives after the taps' aim by more than half the
# delay that the move takes out. It goes no higher than a tap.
proc clock_input {inst} {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    $inst findITerm A
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sram_pins [lmap {iterm net} $sram_clocks { set iterm }]
for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set moved {}
    foreach iterm $sram_pins {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || $driver in $moved} continue
        set input [clock_input $driver]
        set above [driver_of [$input getNet]]
        if {$above eq "" || [string match clk_core_* [$above getName]]} continue
        set late [expr {[median_latency [list [pin_name $iterm]]] - $latest}]
        set saved [expr {[median_latency [list [pin_name $input]]] - [median_latency [list [pin_name [clock_input $above]]]]}]
        puts [format "sram clock round %d: %s %.1f ps after the aim, %.1f ps above %s" $round [pin_name $iterm] $late $saved [$driver getName]]
        if {$late <= $saved / 2} continue
        if {$round == $tap_balance_rounds} {
            error "sram clock: [pin_name $iterm] still late after $round rounds"
        }
        set upper [[clock_input $above] getNet]
        set lower [$input getNet]
        $input disconnect
        $input connect $upper
        # a buffer left without loads goes
        if {[llength [$lower getITerms]] == 1} {
            odb::dbInst_destroy $above
            odb::dbNet_destroy $lower
        }
        lappend moved $driver
    }
    if {![llength $moved]} break
    puts "sram clock round $round: [join [lmap driver $moved { $driver getName }] {, }] moved up"
}
global_connect
detailed_placement
global_connect
detailed_placement

# Scan chains now follow the clock leaves. Within each clock domain's run of a chain the flops of
# one leaf net come one after the other, leaves in a nearest-first walk, so that a shift path
# crosses between leaves, and needs hold delay for their skew, only where the order moves on. Each
# run keeps its first and last flop, so ports, lockup latches and chain ends stay as stitched.
proc flop_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_walk {items start_x start_y} {
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $items]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order $item
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $order
}

proc leaf_order {run} {
    if {[llength $run] <= 3} {
        return $run
    }
    set first [lindex $run 0]
    set last [lindex $run end]
    set leaves [dict create]
    foreach inst [lrange $run 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [flop_xy $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend groups [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    lassign [flop_xy $first] x y
    set order [list $first]
    foreach group [nearest_walk $groups $x $y] {
        set members [lmap inst [lindex $group 0] { concat [list $inst] [flop_xy $inst] }]
        foreach item [nearest_walk $members $x $y] {
            lappend order [lindex $item 0]
            lassign [lrange $item 1 2] x y
        }
    }
    lappend order $last
    return $order
}

set listed [open $results/5_scan_stitch.chains.txt]
set chains {}
while {[gets $listed line] >= 0} {
    if {[regexp {^chain } $line]} {
        lappend chains [list $line {}]
    } elseif {[regexp {^\s+(\S+)\s+(\S+)} $line -> name domain]} {
        lset chains end 1 [concat [lindex $chains end 1] [list [list $name $domain]]]
    }
}
close $listed
set report [open $results/7_cts.chains.txt w]
set moved 0
foreach chain $chains {
    lassign $chain header flops
    puts $report $header
    set runs {}
    set previous ""
    foreach flop $flops {
        lassign $flop name domain
        if {$domain ne $previous} {
            lappend runs [list $domain {}]
            set previous $domain
        }
        lset runs end 1 [concat [lindex $runs end 1] [list [$block findInst $name]]]
    }
    foreach run $runs {
        lassign $run domain insts
        set order [leaf_order $insts]
        for {set index 1} {$index < [llength $order]} {incr index} {
            set inst [lindex $order $index]
            set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
            set pin [$inst findITerm SI]
            set old [$pin getNet]
            if {$old eq $source} continue
            $pin disconnect
            $pin connect $source
            incr moved
            # a buffer left without loads on the old shift path goes
            while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
                set loads 0
                set driver ""
                foreach iterm [$old getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    } elseif {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
                set upstream [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
                set old $upstream
            }
        }
        foreach inst $order {
            puts $report "  [$inst getName] $domain"
        }
    }
}
close $report
puts "scan chains: $moved shift inputs moved to follow the clock leaves"

# a buffer or inverter between each port and its logic, where synthesis left none: on the loads of
# an input, on the driver of an output
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm getIoType] ne "OUTPUT"} continue
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    }
}

# the repairs below may otherwise take a port's buffer out again
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm getIoType] ne "OUTPUT"} continue
        [$iterm getInst] setDoNotTouch 1
    }
}
global_connect
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage 7_cts.before_repair

repair_design
set held [hold_scan_enable_tree]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
release_scan_enable_tree $held
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage 7_cts
set report $results/7_cts.clock.txt
tee -file $report -quiet { report_clock_skew -digits 1 }
tee -file $report -append -quiet { report_clock_min_period }
save_stage 7_cts
