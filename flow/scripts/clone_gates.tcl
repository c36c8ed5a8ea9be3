# A unit's clock gate feeds every register of the unit, spread over up to 150 um, and the tree below it sets the
# deepest branch of core_clk. Each gate with more than 320 registers gets one copy for each group of about 256
# registers that lie near each other. The copies share the enable and test inputs, so every register sees the same
# gating. Groups of 128 left two copies of one gate up to 84 ps apart (run cts-4).
# The regressor bank's entry gates feed 32 registers each, which placement spreads over the bank's bit slices (the
# bank's read multiplexers pull bit k of every entry together). A gate whose registers span more than 40 um gets one
# copy for each group of about 8, placed among them, so that no gated clock crosses the bank. Left in one piece, 18
# such gates crowded beside their enable logic, where the detailed route kept two shorts (reroute-1).
proc cluster_sinks {points count} {
  set step [expr {[llength $points] / $count}]
  set centers {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centers [lrange [lindex $points [expr {$i * $step}]] 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance inf
      set index 0
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centers {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centers {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return [list $groups $centers]
}

# COPIES
set unit [$block getDbUnitsPerMicron]
set clone_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] -> x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $unit}]
  if {[llength $points] > 320} {
    set count [expr {([llength $points] + 255) / 256}]
  } elseif {$span > 40} {
    set count [expr {([llength $points] + 7) / 8}]
  } else {
    continue
  }
  if {$count < 2} continue
  lassign [cluster_sinks [lsort -integer -index 1 $points] $count] groups centers
  for {set index 1} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    if {![llength $group]} continue
    lassign [lindex $centers $index] x y
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr clone_count
  }
  lassign [lindex $centers 0] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}
global_connect
detailed_placement
puts "clock gate copies added: $clone_count"
