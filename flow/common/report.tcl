# Placement figures of a level

proc report_placement {stage} {
  global build_dir
  set report [open $build_dir/$stage.rpt w]

  # Areas and cell counts
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt_cells 0
  set taps 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }

  # Figures
  set lines {}
  lappend lines [format "core_area_um2        %.1f" $core_area]
  lappend lines [format "cell_area_um2        %.1f" $cell_area]
  lappend lines [format "macro_area_um2       %.1f" $macro_area]
  lappend lines [format "utilization_pct      %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "cells                %d" $cells]
  lappend lines [format "taps                 %d" $taps]
  lappend lines [format "slvt_share_pct       %.1f" [expr {100.0 * $slvt_cells / max($cells, 1)}]]
  lappend lines [format "setup_wns_ps         %.1f" [sta::worst_slack -max]]
  lappend lines [format "setup_tns_ps         %.1f" [sta::total_negative_slack -max]]
  lappend lines [format "failing_endpoints    %d" [sta::endpoint_violation_count max]]
  lappend lines [format "hold_wns_ps          %.1f" [sta::worst_slack -min]]
  lappend lines [format "electrical_faults    %d" [expr {[sta::max_slew_violation_count] \
    + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]]
  lappend lines [format "port_register_reach_um %.1f" [port_register_reach]]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report

  # Paths and limits
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {capacitance slew fanout} -digits 1 > $build_dir/$stage.paths.rpt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $build_dir/$stage.endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.electrical.rpt
}

# Setup figures around a repair step
proc timing_figures {} {
  set cell_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  return [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %d cells (%d SLVT), %.1f um2" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    $cells $slvt_cells $cell_area]
}

proc report_repair {stage before} {
  global build_dir
  set report [open $build_dir/$stage.repair.rpt w]
  foreach {label figures} [list before $before after [timing_figures]] {
    puts "Timing repair, $label: $figures"
    puts $report "$label $figures"
  }
  close $report
}
