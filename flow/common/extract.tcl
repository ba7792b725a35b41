# Parasitics of a routed stage, extracted from its DEF as sign-off extracts them

set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/read_views.tcl
read_def $::env(EXTRACT_DEF)

# Cut resistances of the platform's RC settings, which give them in kilohms
set settings [open $platform_dir/setRC.tcl]
foreach {line via kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
