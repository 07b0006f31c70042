source flow/common.tcl

read_libraries
read_db $results/2_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop takes its scan twin of the same drive and flavour; ASAP7 has no scan flop with an
# asynchronous reset, so the reset synchronizers' flops stay plain and off the chains
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DLL|DHL)} $master]} continue
    if {[regexp {^DFFASRHQN} $master]} {
        lappend plain [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master -> edge size]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
    set twin [$db findMaster SDF$edge$size]
    if {$twin eq "NULL"} {
        error "the kit lacks SDF$edge$size for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.plain"
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
check_supplies

set handle [open $results/3_scan_swap.txt w]
puts $handle "scan flops $swapped"
puts $handle "plain flops [llength $plain]"
foreach name [lsort $plain] {
    puts $handle "  $name"
}
close $handle
puts "swapped $swapped flops, left [llength $plain] reset synchronizer flops plain"

save_stage 3_scan_swap
