# Timing, clock and cell figures of a stage at the slow and fast corners

# Cells that hold repair added: those named by the repair and the delay cells
proc is_hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc cell_figures {} {
  set figures [dict create cells 0 cell_area 0.0 slvt 0 hold_cells 0 hold_area 0.0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr figures slvt
    }
    if {[is_hold_cell $inst]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  return $figures
}

proc report_stage {stage clock {extra {}}} {
  global build_dir
  set lines {}
  dict for {name value} $extra {
    lappend lines [format "%-28s %s" $name $value]
  }

  # Slack by corner
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%-28s %.1f" ${check}_wns_${corner}_ps [sta::worst_slack -$side -corner $corner]]
      lappend lines [format "%-28s %.1f" ${check}_tns_${corner}_ps [sta::total_negative_slack -$side -corner $corner]]
    }
  }
  lappend lines [format "%-28s %d" setup_failing_endpoints [sta::endpoint_violation_count max]]
  lappend lines [format "%-28s %d" hold_failing_endpoints [sta::endpoint_violation_count min]]

  # Clock arrivals
  set registers [register_clock_pins $clock]
  set macros [macro_clock_pins $clock]
  foreach corner {slow fast} {
    set register_spread [arrival_spread $registers $corner]
    foreach key {min max mean} {
      lappend lines [format "%-28s %.1f" register_clock_${key}_${corner}_ps [dict get $register_spread $key]]
    }
    lappend lines [format "%-28s %.1f" register_skew_${corner}_ps \
      [expr {[dict get $register_spread max] - [dict get $register_spread min]}]]
    set macro_spread [arrival_spread $macros $corner]
    foreach key {min max mean} {
      lappend lines [format "%-28s %.1f" macro_clock_${key}_${corner}_ps [dict get $macro_spread $key]]
    }
    lappend lines [format "%-28s %.1f" macro_lead_${corner}_ps \
      [expr {[dict get $register_spread mean] - [dict get $macro_spread mean]}]]
  }

  # Cells
  set cells [cell_figures]
  set cell_area [dict get $cells cell_area]
  lappend lines [format "%-28s %d" cells [dict get $cells cells]]
  lappend lines [format "%-28s %.1f" cell_area_um2 $cell_area]
  lappend lines [format "%-28s %.1f" slvt_share_pct [expr {100.0 * [dict get $cells slvt] / [dict get $cells cells]}]]
  lappend lines [format "%-28s %d" hold_cells [dict get $cells hold_cells]]
  lappend lines [format "%-28s %.1f" hold_area_um2 [dict get $cells hold_area]]
  lappend lines [format "%-28s %.2f" hold_area_pct [expr {100.0 * [dict get $cells hold_area] / $cell_area}]]
  lappend lines [format "%-28s %d" electrical_faults [expr {[sta::max_slew_violation_count] \
    + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]]

  set report [open $build_dir/$stage.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report

  # Paths
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -group_path_count 20 -sort_by_slack \
        -fields {capacitance slew fanout} -digits 1 > $build_dir/$stage.paths_${side}_$corner.rpt
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.electrical.rpt
}
