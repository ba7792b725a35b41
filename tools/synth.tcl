# Synthesis of one level at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# DFFHQx4 has no scan twin, so plain flops must come out as DFFHQN for the swap to SDFH in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as written
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/$top.v
