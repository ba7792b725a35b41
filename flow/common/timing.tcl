# Slow corner timing with the level's functional constraints

source $platform_dir/setRC.tcl

# Mode variables, as sign-off sets them for the constraints
set ::env(SIGNOFF_MODE) func
set SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
