source flow/common.tcl

# one corner a session: with several loaded, the fast model took the slow clock-to-output
set corner $env(CORNER)
set views $env(VIEWS)
set libraries [dict get [list ss $env(LIB_SLOW) tt $env(LIB_TYPICAL) ff $env(LIB_FAST)] $corner]
foreach lib [concat $libraries $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $env(DATABASE)
set ::clock_tree_built 1

# the model's constraints leave out the drivers, which would count into every arc
read_constraints $views/model.sdc
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# the model's library and cell take the level's name
write_timing_model -library_name $env(VIEW_NAME)_$corner -cell_name $env(VIEW_NAME) $views/$env(VIEW_NAME)_$corner.lib

# the abstract and the wires do not change with the corner
if {$corner eq "ss"} {
    write_spef $views/$env(VIEW_NAME).spef

    # the database keeps the clock type on the nets only, and the abstract takes it from the pins
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] eq "CLOCK"} {
            $bterm setSigType CLOCK
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/$env(VIEW_NAME).lef
}
