# Queries and small edits used by every stage

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# Side of the outline that a placed macro's signal pins face
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {left 0 right 0 bottom 0 top 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distance [dict create \
      left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
      bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# Hard placement blockage along a macro's pin edge, so that its pins stay reachable
proc add_pin_keepout {inst width} {
  set box [$inst getBBox]
  set w [dbu $width]
  switch [pin_edge $inst] {
    left   { set area [list [expr {[$box xMin] - $w}] [$box yMin] [$box xMin] [$box yMax]] }
    right  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $w}] [$box yMax]] }
    bottom { set area [list [$box xMin] [expr {[$box yMin] - $w}] [$box xMax] [$box yMin]] }
    top    { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $w}]] }
  }
  odb::dbBlockage_create [block] {*}$area
}

# Taps in row pieces that tapcell left without one, as it may in rows under
# 14 um beside macros
proc tap_short_rows {tap_master_name} {
  set tap_master [[ord::get_db] findMaster $tap_master_name]
  set tapped {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend tapped [$inst getBBox]
    }
  }
  set added 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set has_tap 0
    foreach tap_box $tapped {
      if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
        set has_tap 1
        break
      }
    }
    if {$has_tap} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set tap [odb::dbInst_create [block] $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
  puts "Added $added taps in short rows"
}
