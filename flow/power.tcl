source flow/common.tcl

read_libraries
read_db $results/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid: rails, straps up to M9, supply pins on M9
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set [string tolower $layer]_strap] width spacing pitch offset
    add_pdn_stripe -grid block -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# pdngen's default cut arrays break the V6 and V8 spacing rules, so both get a wider cut pitch
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids: the M5 straps join each macro's M4 supply bars
# Where the figure buffers take a grid of their own, its denser M5 straps give their load more V4
# cuts to the M4 bars and more V5 crossings to the block's M6 straps.
if {[llength $figure_buffer_m5_strap]} {
    lassign $figure_buffer_m5_strap width spacing pitch offset
    # no halo above and below, so that the block's M5 straps still reach the rails of the rows
    # against the buffers' ends
    define_pdn_grid -name figure_buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 R180 MX MY} \
        -halo "$macro_halo 0 $macro_halo 0"
    add_pdn_stripe -grid figure_buffers -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid figure_buffers -layers {M4 M5}
    add_pdn_connect -grid figure_buffers -layers {M5 M6}
}
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $results/2_power.$net.errors.txt
}

save_stage 2_power
