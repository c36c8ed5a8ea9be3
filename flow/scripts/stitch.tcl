# DOMAINS
# place.tcl sources this after global placement, with its db and block.
set core_chains 14
set chain_domains {}
for {set k 0} {$k < $core_chains} {incr k} {
  lappend chain_domains core_clk
}
lappend chain_domains fb_clk apb_clk
set mux_domains {u_core_clock_mux core_clk u_fb_clock_mux fb_clk u_apb_clock_mux apb_clk}

# Walks a clock net back through buffers, inverters and the CLK pin of clock gates to the mux that drives it.
proc clock_domain {net} {
  global mux_domains net_domains
  set start [$net getName]
  if {[info exists net_domains($start)]} {
    return $net_domains($start)
  }
  set domain ""
  for {set depth 0} {$depth < 64 && $domain eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {mux clock} $mux_domains {
      if {[string match $mux/* $name]} {
        set domain $clock
      }
    }
    if {$domain ne ""} break
    if {[regexp {^ICGx} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB\d)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  set net_domains($start) $domain
  return $domain
}

proc first_stage {inst} {
  return [regexp {(^|/)(sync_stage1|pin_stage1)(\W|$)} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one region of flops as a U: north through its west half and back south through its east half, each half in
# horizontal strips walked in alternate directions. Both ends of the chain then lie near the south edge, where the
# scan pins are.
proc order_region {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set ordered {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] direction {1 -1} {
    if {![llength $part]} continue
    set xs [lmap entry $part {lindex $entry 1}]
    set ys [lmap entry $part {lindex $entry 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set y0 [tcl::mathfunc::min {*}$ys]
    # A strip about two flop spacings high keeps the walk close to its shortest.
    set strip [expr {max(1, int(sqrt(2.0 * $width * $height / [llength $part])))}]
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {($y - $y0) / $strip}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $row}] [expr {$direction * $along}]]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

set domain_flops [dict create core_clk {} fb_clk {} apb_clk {}]
set untraced {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set domain [expr {[$clock getNet] eq "NULL" ? "" : [clock_domain [$clock getNet]]}]
  if {![dict exists $domain_flops $domain]} {
    lappend untraced [$inst getName]
    continue
  }
  lassign [centre $inst] x y
  dict lappend domain_flops $domain [list $inst $x $y]
}
if {[llength $untraced]} {
  error "stitch: [llength $untraced] scan flops trace to no clock mux, for example [lindex $untraced 0]"
}

# CHAINS
# The core domain is cut into vertical slices of equal count, west to east, and each slice goes to the scan input that
# stands at the same rank from the west among the core chains' inputs.
proc port_x {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set core_ports {}
for {set k 0} {$k < $core_chains} {incr k} {
  lappend core_ports [list $k [port_x "scan_in\[$k\]"]]
}
set core_ports [lmap entry [lsort -integer -index 1 $core_ports] {lindex $entry 0}]

set chains [dict create]
set core_entries [lsort -integer -index 1 [dict get $domain_flops core_clk]]
set count [llength $core_entries]
set start 0
set slice 0
foreach k $core_ports {
  set size [expr {$count / $core_chains + ($slice < $count % $core_chains ? 1 : 0)}]
  dict set chains $k [order_region [lrange $core_entries $start [expr {$start + $size - 1}]]]
  incr start $size
  incr slice
}
dict set chains $core_chains [order_region [dict get $domain_flops fb_clk]]
dict set chains [expr {$core_chains + 1}] [order_region [dict get $domain_flops apb_clk]]

# A synchronizer's first stage may feed only flip-flops, so the scan output gate must never hang on one. The last
# ordinary flop of such a chain moves to the end instead.
foreach k [dict keys $chains] {
  set members [dict get $chains $k]
  if {![llength $members]} {
    error "stitch: chain $k on [lindex $chain_domains $k] holds no flop"
  }
  if {[first_stage [lindex $members end]]} {
    for {set j [expr {[llength $members] - 2}]} {$j >= 0 && [first_stage [lindex $members $j]]} {incr j -1} {}
    if {$j < 0} {
      error "stitch: chain $k holds only synchronizer first stages"
    }
    set moved [lindex $members $j]
    set members [linsert [lreplace $members $j $j] end $moved]
    dict set chains $k $members
  }
}

# OUTPUT GATES
# scan_out must stay low in functional mode, so each one leaves through an AND gate with the buffered test_mode.
# test_mode is static, so the gate adds no timed path from scan_en, and the first bit of an unload shows before the
# first shift edge.
set test_mode_net ""
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if {[string match test_mode_input* [[$iterm getInst] getName]]} {
    set test_mode_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$test_mode_net eq ""} {
  error "stitch: found no test_mode input buffer"
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

# Removes the cells that drove a net which has lost its loads, and the tie cells behind them.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach other [$input getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && ![llength [$input getBTerms]]} {
        remove_dead_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# STITCH
set lengths {}
dict for {k members} $chains {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in_${k}_net"]
  }
  set previous [$port getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_[llength $lengths]_[string map {/ _} [$inst getName]]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # The tied-low driver of scan_out goes, and a net shared with other ports is left to them.
  set port [$block findBTerm "scan_out\[$k\]"]
  set tied [$port getNet]
  set scan_out $tied
  if {$tied eq "NULL" || [llength [$tied getBTerms]] > 1 || [llength [$tied getITerms]] > 1} {
    $port disconnect
    set scan_out [odb::dbNet_create $block "scan_out_gate_${k}_y"]
    $port connect $scan_out
  } else {
    remove_dead_drivers $tied
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $scan_out
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $gate setLocation [$box xMin] [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  lappend lengths "$k:[lindex $chain_domains $k]:[llength $members]"
}
global_connect
puts "Scan stitch: [join $lengths { }] (chain:domain:flops)"
