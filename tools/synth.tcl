set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# libraries at SS, macros last
foreach lib $env(LIB_SLOW) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE)

# design
foreach dir $env(RTL_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $env(DESIGN_TOP) $env(RTL_FILES)

# modules are kept only so that every cell keeps its unit's name; logic is still optimised across them
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# aim at 93% of the period, since placement spends about that much on wires that the estimate misses
set_layout_estimate -figures {aim 0.93}

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$env(DESIGN_TOP).v
