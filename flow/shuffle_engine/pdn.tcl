# Shuffle engine top power grid
source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $top_strap_pitch -offset 2.0
# M8 and M9 carry only the supplies, so a strap pair stands at every M6
# pitch. The drop analysis reads them at 0.4 ohm a square, and at four times
# this pitch the top dropped 5.4%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 put cuts 34 nm apart, and between
# M8 and M9 closer than the GDS check allows, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition grid
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [list $tile_master $stream_master] -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Partition supply pieces
# The partitions' abstracts cut their M6 supply pins midway between our M7
# straps. Each piece, in every copy, must hold an M7 strap of its net, and no
# strap may lie across a cut.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set origin [[$inst getBBox] xMin]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set width [$master getWidth]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          continue
        }
        if {$mirrored} {
          set low [expr {$origin + $width - [$box xMax]}]
          set high [expr {$origin + $width - [$box xMin]}]
        } else {
          set low [expr {$origin + [$box xMin]}]
          set high [expr {$origin + [$box xMax]}]
        }
        set held 0
        foreach strap $straps {
          lassign $strap strap_low strap_high
          if {$strap_low >= $low && $strap_high <= $high} {
            incr held
          } elseif {$strap_low < $high && $strap_high > $low} {
            error "[$inst getName] $net_name: an M7 strap at [expr {$strap_low / 1000.0}] um lies across a cut of its supply pin"
          }
        }
        if {$held == 0} {
          error "[$inst getName] $net_name: a supply pin piece from [expr {$low / 1000.0}] to [expr {$high / 1000.0}] um holds no M7 strap"
        }
      }
    }
  }
}

# The kit gives M8 and M9 no resistance, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Grid check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
