source flow/common.tcl

read_libraries
read_db $results/4_global_place.odb
read_constraints $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    error "no clock port found behind net [$net getName]"
}

# a synchronizer's first stage reads a flop of the other clock, directly or through buffers and inverters
proc first_stage_of_synchronizer {flop domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# flops by location: eight groups of equal count from west to east
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# each chain runs north on the west half of its stripe and back south on the east half, one clock
# domain after the other, so that both of its ends lie near its ports on the south edge
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set group [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set order {}
    foreach domain [lsort -unique [lmap flop $group {lindex $flop 3}]] {
        set members [lsearch -all -inline -index 3 $group $domain]
        set half [expr {[llength $members] / 2}]
        lappend order {*}[lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        lappend order {*}[lsort -integer -decreasing -index 2 [lrange $members $half end]]
    }
    # no chain ends on a synchronizer's first stage, which would hand the tester a metastable bit
    set last [expr {[llength $order] - 1}]
    for {set back $last} {$back > 0} {incr back -1} {
        lassign [lindex $order $back] inst x y domain
        if {![first_stage_of_synchronizer $inst $domain]} break
    }
    if {$back != $last} {
        set order [concat [lrange $order 0 [expr {$back - 1}]] [lrange $order [expr {$back + 1}] end] [list [lindex $order $back]]]
    }
    lappend chains $order
}

# stitch: SI from the port or the previous flop, a lockup latch at each change of clock
set latch_master [$db findMaster $lockup_latch]
set output_gate [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $results/5_scan_stitch.chains.txt w]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set previous_domain ""
    set previous_flop ""
    set changes 0
    foreach flop $order {
        lassign $flop inst x y domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$changes"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set box [$previous_flop getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${changes}_q"]
            [$latch findITerm Q] connect $net
            incr changes
            incr latches
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
        set previous_domain $domain
        set previous_flop $inst
    }

    # the port leaves its tie cell for the last flop, gated by scan_en so that it stays low in
    # functional operation
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $scan_out connect $out_net
    set gate [odb::dbInst_create $block $output_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    set box [$previous_flop getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    puts $report "chain $chain length [llength $order] lockups $changes"
    foreach flop $order {
        puts $report "  [[lindex $flop 0] getName] [lindex $flop 3]"
    }
}
close $report
puts "stitched [llength $chains] chains of $count flops with $latches lockup latches"

# scan_en tree: clusters of nearby loads, each behind a buffer at their centre, level by level
set dbu [$block getDefUnits]
for {set level 0} {[buffer_level $scan_enable BUFx4_ASAP7_75t_R $max_fanout $level] > 0} {incr level} {}

global_connect
check_supplies

# placement again, for the latches and buffers
global_placement -incremental -timing_driven -density $place_density -skip_io
estimate_parasitics -placement
report_stage 5_scan_stitch
save_stage 5_scan_stitch
