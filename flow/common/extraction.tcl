# Parasitics of the routed database in memory
# The router's own extraction read the top's clock trunk and stream spoke
# about 10 ps faster at FF than the sign-off extraction of the same wires, and
# the top's hold on the input stream's hop met in the flow by 7.3 ps while
# sign-off read it 5.1 ps short. The flow now extracts as sign-off does, with
# OpenROAD's extractor on a DEF of the database, and reads that SPEF.
proc extract_wires {spef} {
  global build_dir flow_dir
  set def [file rootname $spef].def
  write_def $def
  set log [file rootname $spef]_extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -threads 1 \
      -exit $flow_dir/common/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  read_spef $spef
}
