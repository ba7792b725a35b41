# Flat timing of a linked hierarchy, one corner and one mode a session

set check_name "flat timing"
source [file join [file dirname [info script]] required.tcl]

set top [required_env FLAT_TOP]
set corner [required_env FLAT_CORNER]
set mode [required_env FLAT_MODE]
set sdc_file [required_file [required_env FLAT_SDC]]
set out_dir [required_env FLAT_OUT]
set platform_dir [required_env PLATFORM_DIR]
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]
file mkdir $out_dir

set process [dict get {slow SS fast FF} $corner]

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}

# One corner a session: with several loaded, the generated cfg_clk takes
# its latency at one corner and its registers' at another.
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}

# Netlists and parasitics
foreach netlist [required_env FLAT_NETLISTS] {
  read_verilog [required_file $netlist]
}
link_design -hier $top

read_spef -corner $corner [required_file [required_env FLAT_TOP_SPEF]]
if {[info exists ::env(FLAT_BLOCK_SPEFS)]} {
  foreach item $::env(FLAT_BLOCK_SPEFS) {
    lassign [split $item =] instance spef
    read_spef -corner $corner -path $instance [required_file $spef]
  }
}

# Constraints
# The partitions' own constraints put a 10% derate on the SRAMs, which have
# a typical view only. The top's constraints have no SRAM to name, so we
# repeat that derate here for the flat run.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set SIGNOFF_MODE $mode
read_sdc $sdc_file
# Exceptions inside the partitions, written to match at any depth
if {[info exists ::env(FLAT_EXCEPTIONS)]} {
  foreach exceptions $::env(FLAT_EXCEPTIONS) {
    source [required_file $exceptions]
  }
}
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Locations
# Paths start and end at registers, SRAMs, clock gates and ports. Each belongs
# to one partition instance or to the top, so each pair of locations below
# names a disjoint set of paths.
proc location_of {name} {
  foreach instance $::partitions {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return $::top
}

set cells_at [dict create $top {}]
foreach instance $partitions {
  dict set cells_at $instance {}
}
foreach cell [concat [all_registers -cells] [get_cells -quiet -hierarchical * -filter "is_clock_gate == true"]] {
  dict lappend cells_at [location_of [get_full_name $cell]] $cell
}
foreach instance $partitions {
  if {![llength [dict get $cells_at $instance]]} {
    error "flat timing: no register under $instance"
  }
}

# Path groups
set top_cells [dict get $cells_at $top]
foreach instance $partitions {
  set inside [dict get $cells_at $instance]
  group_path -name inside_$instance -from $inside -to $inside
  if {[llength $top_cells]} {
    group_path -name ${instance}_to_top -from $inside -to $top_cells
    group_path -name top_to_$instance -from $top_cells -to $inside
  }
  set others {}
  foreach other $partitions {
    if {$other ne $instance} {
      lappend others {*}[dict get $cells_at $other]
    }
  }
  if {[llength $others]} {
    group_path -name ${instance}_to_partition -from $inside -to $others
  }
}
if {[llength $top_cells]} {
  group_path -name [expr {[llength $partitions] ? "top_internal" : "internal"}] -from $top_cells -to $top_cells
}
group_path -name ports -from [all_inputs -no_clocks]
group_path -name ports -to [all_outputs]

# Slack by group
# A path that falls in none of our groups stays in the timer's own group,
# which we report beside them.
set figures [open $out_dir/timing.txt w]
puts $figures "# group check wns_ps tns_ps failing_endpoints"
foreach {check side} {setup max hold min} {
  foreach group [sta::path_group_names] {
    set label [string map {" " _} $group]
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      puts $figures "$label $check none 0 0"
      continue
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set count 0
    foreach path $failing {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    puts $figures [format "%s %s %.2f %.2f %d" $label $check [get_property [lindex $worst 0] slack] $total $count]
  }
}

# Parasitics
# A driver whose net reaches no load (an unused adder carry or SRAM bit) has
# no parasitics to read, so only drivers with loads count as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $out_dir/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: cannot read the parasitic annotation report"
}
set unannotated 0
set dangling 0
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match {Found * unannotated drivers.} $name]} {
    set section [expr {[string match *partially* $name] ? "partial" : "unannotated"}]
    continue
  }
  if {$name eq "" || $section ne "unannotated"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "flat timing: the annotation report names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne [get_full_name $pin]} {
        lappend loads $other
      }
    }
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads]} {
    incr unannotated
  } else {
    incr dangling
  }
}
if {$unannotated + $dangling != $listed} {
  error "flat timing: the annotation report lists $listed drivers, of which $unannotated + $dangling were read"
}
puts $figures "unannotated_drivers $unannotated"
puts $figures "partially_annotated_drivers $partial"
puts $figures "drivers_without_load $dangling"
close $figures

# Worst paths of each group, for the reader
set paths [open $out_dir/paths.rpt w]
close $paths
foreach {check side} {setup max hold min} {
  foreach group [sta::path_group_names] {
    report_checks -path_group [list $group] -path_delay $side -group_path_count 3 -digits 1 \
      -fields {slew capacitance} >> $out_dir/paths.rpt
  }
}

# Clock arrivals
# Clock gates are left out, as the budgets leave them out. Early and late
# arrival of each clock's rising edge are written as the timer gives them.
proc clock_arrivals {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
  set found {}
  foreach {- clock rise_early rise_late fall_early fall_late} \
    [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$rise_early ne "---"} {
      lappend found $clock $rise_early $rise_late
    } elseif {$fall_early ne "---"} {
      lappend found $clock $fall_early $fall_late
    }
  }
  return $found
}

set arrivals [open $out_dir/clocks.txt w]
puts $arrivals "# pin location kind clock early_ps late_ps"
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [$pin instance]
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set kind [expr {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock] ? "sram" : "flop"}]
  set name [get_full_name $pin]
  set clocks [clock_arrivals $pin]
  if {![llength $clocks]} {
    puts $arrivals "$name [location_of $name] $kind none - -"
  }
  foreach {clock early late} $clocks {
    puts $arrivals "$name [location_of $name] $kind $clock $early $late"
  }
}
close $arrivals

# SRAM paths
# Worst slack into the SRAMs' inputs and out of their clock pins, by
# location. The budgets derive the SRAM clock window from these figures.
set sram_slack [open $out_dir/sram.txt w]
puts $sram_slack "# location direction check wns_ps"
set sram_cells [get_cells -quiet -hierarchical * -filter "ref_name =~ fakeram*"]
foreach location [concat $partitions [list $top]] {
  set cells {}
  foreach cell $sram_cells {
    if {[location_of [get_full_name $cell]] eq $location} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  foreach {check side} {setup max hold min} {
    foreach {direction ends} [list into [list -to $inputs] out_of [list -from $cells]] {
      set worst [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $worst]} {
        error "flat timing: no $check path $direction the SRAMs of $location"
      }
      puts $sram_slack [format "%s %s %s %.2f" $location $direction $check [get_property [lindex $worst 0] slack]]
    }
  }
}
close $sram_slack

# Partition pins
# At a partition pin the timer gives the arrival at the net's driver, which
# leaves out the wire up to the pin. An input is therefore measured at the
# first cells inside the partition, whose wire from the pin is short since
# the flow puts them by their pins. An output is measured at the pin, where
# its driver, also by its pin, leaves the wire. An input that nothing inside
# reads, and a pin with no arrival, are written as such, for the check to
# judge.
proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc pin_times {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {[is_time $value]} {
        lappend early $value
      }
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[is_time $value]} {
        lappend late $value
      }
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {- -}
  }
  return [list [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]]]
}

set pins_file [open $out_dir/ports.txt w]
puts $pins_file "# instance port direction early_ps late_ps"
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    set measured $pin
    if {$direction eq "input"} {
      set measured [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"]
      if {![llength $measured]} {
        puts $pins_file "$instance $port $direction unloaded -"
        continue
      }
    }
    puts $pins_file "$instance $port $direction [pin_times $measured]"
  }
}
close $pins_file
puts "flat timing: $top, $mode, $corner written to $out_dir"
