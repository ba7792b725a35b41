# Static drop of the top, with each partition's current drawn along its supply pins

set check_name "top drop"
source [file join [file dirname [info script]] required.tcl]

set platform_dir [required_env PLATFORM_DIR]
set net_name [required_env IR_NET]
set limit_pct [required_env IR_LIMIT_PCT]
set volts [required_env IR_VOLTS]
set out_dir [required_env IR_OUT]
file mkdir $out_dir

# Technology, cells and the partitions' abstracts with their supply pins in pieces
read_lef [required_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [required_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef [required_file $platform_dir/lef/$macro.lef]
}
foreach partition_lef [required_env IR_LEFS] {
  read_lef [required_file $partition_lef]
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [required_file $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib.gz]
  }
  read_liberty [required_file $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
}
foreach partition_lib [required_env IR_LIBS] {
  read_liberty [required_file $partition_lib]
}
read_def [required_file [required_env IR_DEF]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances
# The platform gives each layer's resistance per micron of a minimum-width
# wire in kohm, and each cut's in kohm. M8 and M9 have none there, so they
# take M7's resistance per square, and V9 takes V8's.
set rc_file [open [required_file $platform_dir/setRC.tcl]]
set rc_text [read $rc_file]
close $rc_file
set ohms [dict create]
foreach {- layer kohm_per_um} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $rc_text] {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  dict set ohms $layer [expr {$kohm_per_um * 1000.0 * $width}]
}
foreach {- via kohm} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $rc_text] {
  dict set ohms $via [expr {$kohm * 1000.0}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $ohms $layer]} {
    error "top drop: the platform's RC file gives no resistance for $layer"
  }
}
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict set ohms V9 [dict get $ohms V8]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Supplies
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# The top's own cells are taken out, and their power is counted into the
# partitions' (IR_POWERS). With them in place, the analysis draws each
# partition's current from the M1 rail nodes of the top's cells next to it:
# 141 mA went down the spine's vias, and the spine's rails read a 14% drop.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

# Partition powers
set powers [dict create]
foreach item [required_env IR_POWERS] {
  lassign [split $item =] name milliwatts
  dict set powers $name $milliwatts
}
set partitions 0
foreach inst [$block getInsts] {
  if {![dict exists $powers [$inst getName]]} {
    error "top drop: no power for partition [$inst getName]"
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $powers [$inst getName]] / 1000.0}]
  incr partitions
}
if {$partitions != [dict size $powers]} {
  error "top drop: [dict size $powers] powers for $partitions partitions"
}

# Bumps
# The sign-off configuration lists each bump's source points on M9. Each
# point becomes a small square of the net's pin on the strap under it.
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "top drop: no net $net_name"
}
set config_file [open [required_file [required_env IR_SOURCES]]]
set config [read $config_file]
close $config_file
if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $config -> source_list]} {
  error "top drop: no sources.$net_name list in [required_env IR_SOURCES]"
}
set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $source_list]
if {[llength $points] == 0} {
  error "top drop: sources.$net_name has no points"
}

# The net's pin shapes from the DEF are kept as wires, and the pin is laid
# anew on the bumps alone.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set dbu [$tech getDbUnitsPerMicron]
set half [expr {int(0.8 * $dbu)}]
foreach {- layer x y} $points {
  set x [expr {int(round($x * $dbu))}]
  set y [expr {int(round($y * $dbu))}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "Sources of $net_name: [expr {[llength $points] / 4}] points"

# Analysis
set voltage_file $out_dir/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $out_dir/$net_name.current.csv

# Worst drop, read back from the voltages of every node
set supply [expr {[$net getSigType] eq "POWER"}]
set worst 0.0
set worst_line ""
set csv [open $voltage_file]
gets $csv header
set rows 0
while {[gets $csv line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "top drop: unparsed line in $voltage_file: $line"
  }
  set voltage [lindex $fields 5]
  set drop [expr {$supply ? $volts - $voltage : $voltage}]
  if {$drop > $worst} {
    set worst $drop
    set worst_line $line
  }
  incr rows
}
close $csv
if {$rows == 0} {
  error "top drop: no nodes in $voltage_file"
}
set worst_pct [expr {100.0 * $worst / $volts}]
set verdict [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]
set summary [format "%s %s: worst drop %.3f%% (%.2f mV) at %s, limit %.1f%%" $verdict $net_name $worst_pct \
  [expr {$worst * 1000}] [join [lrange [split $worst_line ,] 0 4] " "] $limit_pct]
puts $summary
set report [open $out_dir/$net_name.txt w]
puts $report $summary
close $report
if {$verdict ne "PASS"} {
  exit 1
}
