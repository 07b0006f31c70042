source flow/common.tcl

read_layouts
read_libraries
read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)
read_constraints $env(SDC_FILE)
check_constraints $results/1_floorplan.constraints.txt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# outline from the synthesized cells, their scan twins and the macros
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [$db findMaster [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]]
    if {[regexp {^DFF[HL]QN} [$master getName]] && $twin ne "NULL"} {
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
        incr flops
    }
}
set lockup_area [expr {$scan_chains * [master_area [$db findMaster $lockup_latch]]}]
set core_area [expr {($cell_area + $scan_area + $lockup_area + $macro_area) / $core_utilization}]
set sized_width [expr {$site_width * round(sqrt($core_area * $core_aspect_ratio) / $site_width)}]
set sized_height [expr {2 * $row_height * round($sized_width / $core_aspect_ratio / (2 * $row_height))}]

# the outline is fixed at RTL freeze; until then it follows the measured area
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
} else {
    set core_width $sized_width
    set core_height $sized_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $scan_area + $lockup_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, scan %.1f um2 for %d flops, macros %.1f um2, sized core %.2f x %.2f um, frozen core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area [expr {$scan_area + $lockup_area}] $flops $macro_area $sized_width $sized_height $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_west $core_margin
set core_south $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]
set core_middle [expr {$core_south + $core_height / 2}]

# macros, found by master and instance name
set figure_buffers {}
set queue_banks {}
set coefficient_memory {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} continue
    if {$master eq "fakeregfile_128x64" && [regexp {u_figbuf_(lo|hi)\.u_macro$} $name -> half]} {
        dict set figure_buffers $half $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\]\.u_side_(a|b)\.u_macro$} $name -> bank side]} {
        dict set queue_banks $bank $side $inst
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_coeff\.u_macro$} $name]} {
        set coefficient_memory $inst
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[dict size $figure_buffers] != 2 || $coefficient_memory eq "" || [dict size $queue_banks] == 0} {
    error "the netlist lacks macros of the floorplan"
}

# figure buffers against the west edge, above and below the s_fig_ pins, pins facing east
set figure_pins [llength [get_ports {s_fig_*}]]
set figure_span [expr {$figure_pins * $pin_pitch}]
set lower [dict get $figure_buffers lo]
set upper [dict get $figure_buffers hi]
set buffer_height [um [[$lower getMaster] getHeight]]
place_macro -macro_name [$lower getName] -orientation MY \
    -location [list $core_west [expr {$core_middle - $figure_span / 2 - $figure_buffer_gap - $buffer_height}]]
place_macro -macro_name [$upper getName] -orientation MY \
    -location [list $core_west [expr {$core_middle + $figure_span / 2 + $figure_buffer_gap}]]

# queue banks in column pairs west of the centre, facing a shared channel, side A south and side B north
set bank_width [um [[[dict get $queue_banks 0 a] getMaster] getWidth]]
set bank_height [um [[[dict get $queue_banks 0 a] getMaster] getHeight]]
set queue_west [expr {$core_west + $site_width * round($queue_west_share * $core_width / $site_width)}]
set queue_south [expr {$core_middle - $queue_row_gap / 2 - $bank_height}]
set queue_north [expr {$core_middle + $queue_row_gap / 2 + $bank_height}]
set column_x $queue_west
set channels {}
foreach bank [lsort -integer [dict keys $queue_banks]] {
    if {$bank % 2 == 0} {
        set orientation MY
    } else {
        set orientation R0
        lappend channels [list [expr {$column_x - $queue_channel}] $column_x]
    }
    place_macro -macro_name [[dict get $queue_banks $bank a] getName] -orientation $orientation \
        -location [list $column_x $queue_south]
    place_macro -macro_name [[dict get $queue_banks $bank b] getName] -orientation $orientation \
        -location [list $column_x [expr {$core_middle + $queue_row_gap / 2}]]
    set column_x [expr {$column_x + $bank_width + ($bank % 2 == 0 ? $queue_channel : $coefficient_gap)}]
}

# coefficient memory east of the queue in the north half, mirrored so that its pins face the drain
set tech [$db getTech]
set coefficient_height [um [[$coefficient_memory getMaster] getHeight]]
# place_macro puts pins on the M4 tracks, so the top edge is first pulled down onto that grid
set m4_pitch [um [[$tech findLayer M4] getPitch]]
place_macro -macro_name [$coefficient_memory getName] -orientation MY \
    -location [list $column_x [expr {$m4_pitch * floor(($core_north - $coefficient_height) / $m4_pitch) - $m4_pitch}]]

# every macro inside the core, on the grid, apart from the others with its halo, pins as planned
set facing [list $lower east $upper east $coefficient_memory east]
dict for {bank sides} $queue_banks {
    dict for {side inst} $sides {
        lappend facing $inst [expr {$bank % 2 == 0 ? "east" : "west"}]
    }
}
set macros [dict keys $facing]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_west || [um [$box yMin]] < $core_south || [um [$box xMax]] > $core_east || [um [$box yMax]] > $core_north} {
        error "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo
            && [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
            error "macros [$inst getName] and [$other getName] overlap within their halos"
        }
    }
}
foreach {inst side} $facing {
    set box [$inst getBBox]
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set east [expr {[tcl::mathfunc::min {*}$pins_x] > $middle}]
    if {($side eq "east") != $east} {
        error "macro [$inst getName] has its pins facing the wrong way"
    }
}

# rows cut round the macros, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-outs: a thin band of logic on the pin side leaves room for hold buffers; it starts past the
# end caps, which the placer's checks may not find under a blockage
set end_cap [um [[$db findMaster $tap_cell] getWidth]]
foreach {inst side} $facing {
    set box [$inst getBBox]
    set south [expr {[um [$box yMin]] - $macro_halo}]
    set north [expr {[um [$box yMax]] + $macro_halo}]
    if {$side eq "east"} {
        set west [expr {[um [$box xMax]] + $macro_halo + 2 * $end_cap}]
        set east [expr {min($west + $macro_pin_keepout, $core_east)}]
    } else {
        set east [expr {[um [$box xMin]] - $macro_halo - 2 * $end_cap}]
        set west [expr {max($east - $macro_pin_keepout, $core_west)}]
    }
    create_blockage -region [list $west [expr {max($south, $core_south)}] $east [expr {min($north, $core_north)}]] \
        -max_density $macro_pin_keepout_density
}

# keep-outs: soft blockages at both mouths of each queue channel
foreach channel $channels {
    lassign $channel west east
    create_blockage -soft -region [list $west [expr {$queue_south - $channel_mouth_depth}] $east $queue_south]
    create_blockage -soft -region [list $west $queue_north $east [expr {$queue_north + $channel_mouth_depth}]]
}

# pins
proc place_edge_pins {names edge start} {
    set step $::pin_pitch
    foreach name $names {
        if {$edge in {west east}} {
            set x [expr {$edge eq "west" ? 0 : $::die_width}]
            place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $x $start] -force_to_die_boundary
        } else {
            set y [expr {$edge eq "south" ? 0 : $::die_height}]
            place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $start $y] -force_to_die_boundary
        }
        set start [expr {$start + $step}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west: figure stream between the two figure buffers, bit 0 at the south end
set figure_names [concat [bus s_fig_tdata 128] [bus s_fig_tuser 2] s_fig_tlast s_fig_tvalid s_fig_tready]
place_edge_pins $figure_names west [expr {$core_middle - $figure_span / 2}]

# east: one band per lane, lane 0 in the north
set lanes [llength [get_ports {m_shot*_valid}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names [concat [bus m_shot${lane}_data 96] m_shot${lane}_valid m_shot${lane}_ready]
    set centre [expr {$core_north - ($lane + 0.5) * $core_height / $lanes}]
    place_edge_pins $names east [expr {$centre - [llength $names] * $pin_pitch / 2}]
}

# north: register ring over the east half
place_edge_pins {ring_di ring_shift ring_update ring_capture ring_do} north [expr {$core_west + 0.75 * $core_width}]

# south: clocks and resets at the southwest corner, where the chip's clock spine drops
set step $pin_pitch
set pin_pitch $corner_pin_pitch
place_edge_pins {clk_core clk_ring rst_core_n rst_ring_n} south $corner_pin_offset
set pin_pitch $step

# south: one scan port pair under each chain's stripe, scan_en in the middle
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set centre [expr {$core_west + ($chain + 0.5) * $core_width / $scan_chains}]
    place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $centre
}
place_edge_pins scan_en south [expr {$core_west + $core_width / 2 + $pin_pitch}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
foreach name {clk_core clk_ring rst_core_n rst_ring_n} {
    set box [[$block findBTerm $name] getBBox]
    if {hypot([um [$box xMin]], [um [$box yMin]]) > $corner_pin_reach} {
        error "$name lies more than $corner_pin_reach um from the southwest corner"
    }
}

save_stage 1_floorplan
