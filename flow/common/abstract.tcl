# Abstract of a level, for the level above
source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/$::env(VIEW_STAGE).odb

# Supply pins in pieces
# A drop analysis at the top feeds each pin shape of a partition at one point,
# so a strap written as one shape draws all its current from the strap's
# middle. Each M6 strap is written as pieces of one top strap pitch, cut
# midway between the top's M7 straps over every copy of the partition, so
# that each piece holds one crossing of each copy. An end piece shorter than a
# pitch joins its neighbour. The top's power grid stage checks the cuts
# against its straps. The top's own supply pins, its M9 straps, stay whole.
if {[info exists supply_piece_pitch]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($supply_piece_pitch * $dbu)}]
  set start [expr {round($supply_piece_start * $dbu)}]
  set pieces 0
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }

    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set cuts [list $x0]
      if {[$layer getName] eq $supply_pin_layer && $x1 - $x0 > $y1 - $y0} {
        set cut [expr {$start + (($x0 - $start) / $pitch + 1) * $pitch}]
        while {$cut < $x1} {
          lappend cuts $cut
          incr cut $pitch
        }
        if {[llength $cuts] > 1 && [lindex $cuts 1] - $x0 < $pitch} {
          set cuts [lreplace $cuts 1 1]
        }
        if {[llength $cuts] > 1 && $x1 - [lindex $cuts end] < $pitch} {
          set cuts [lreplace $cuts end end]
        }
      }
      lappend cuts $x1

      foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $low $y0 $high $y1
        $bpin setPlacementStatus FIRM
        incr pieces
      }
    }
  }
  puts "Supply pins: $pieces pieces"
}

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
