# OFFSET LIST
# The list gives each pin without the escapes that the database keeps in front of brackets. Offsets and tolerances
# are returned in seconds: {pin {clock offset tolerance}}.
proc read_clock_offsets {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set offsets {}
  set header {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} continue
    set fields [lmap field [split $line ,] {string trim $field}]
    if {$header eq ""} {
      set header [join $fields ,]
      if {$header ne "pin,clock,offset_ps,tolerance_ps,reason"} {
        error "offsets: $path line $number has the header $header"
      }
      continue
    }
    # The reason may hold commas, so only the first four fields are split off.
    lassign $fields pin clock offset tolerance
    if {[llength $fields] < 5 || ![string is double -strict $offset] || ![string is double -strict $tolerance]} {
      error "offsets: $path line $number does not read as pin, clock, offset_ps, tolerance_ps and reason"
    }
    dict set offsets $pin [list $clock [expr {$offset * 1e-12}] [expr {$tolerance * 1e-12}]]
  }
  return $offsets
}

# SRAM CLOCK PINS
# Every macro clock pin on a net, by its name without escapes.
proc offset_sram_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      dict set pins [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]] $iterm
    }
  }
  return $pins
}

# The arrival of a rising clock edge at the pin at SS, midway between early and late: {clock seconds}, or {} where no
# clock reaches it. The arrivals are brought up to date first, since the path iterator reads them as they stand.
proc offset_arrival {iterm} {
  sta::find_timing_cmd 0
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL"} { return {} }
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners slow]} { return [list $clock [dict get $corners slow]] }
  }
  return {}
}

proc offset_buffer_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName]]} { lappend masters $master }
    }
  }
  return $masters
}

# The buffer that drives the pin's net, or NULL when a clock gate or anything else drives it.
proc offset_last_buffer {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
  return [$driver getInst]
}

# Tries every buffer master on the buffer and keeps the one that brings the pin nearest its target. A master that
# leaves the pin's slew above 60 ps at SS is passed over, so that the pin keeps signoff's clock slew limit of 60 ps at
# TT. A master of the buffer's own width is preferred when it lands within half the tolerance, since it needs no
# legalization. A swap drops the estimated wires of the buffer's two nets, so with placement estimates they are
# estimated again. Returns the pin's arrival with the chosen master and the earliest that any allowed master gives.
proc offset_fit_buffer {buffer iterm target tolerance estimated} {
  set original [$buffer getMaster]
  set nets [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set best {}
  set earliest {}
  foreach master [offset_buffer_masters] {
    $buffer swapMaster $master
    if {$estimated} {
      foreach net $nets { est::estimate_parasitic_net [sta::find_net [$net getName]] }
    }
    set arrival [lindex [offset_arrival $iterm] 1]
    if {$arrival eq "" || [get_property $pin slew_max] > 60.0} continue
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    set error [expr {abs($arrival - $target)}]
    set same [expr {[$master getWidth] == [$original getWidth]}]
    set score [expr {$error <= $tolerance / 2 && $same ? $error - 1.0 : $error}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $master $arrival]
    }
  }
  # Where no master keeps the slew, the buffer keeps its own.
  set chosen [expr {$best eq "" ? $original : [lindex $best 1]}]
  $buffer swapMaster $chosen
  if {$estimated} {
    foreach net $nets { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  }
  set arrival [lindex [offset_arrival $iterm] 1]
  return [list $arrival [expr {$earliest eq "" ? $arrival : $earliest}]]
}

# SRAM CLOCK BUILD
# The target of a pin at SS: {name clock arrival target offset tolerance}. A pin that is not listed, or is listed on
# another clock, aims at its clock's mean within 20 ps.
proc offset_target {iterm offsets means} {
  lassign [offset_arrival $iterm] clock arrival
  set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lassign {0.0 20e-12} offset tolerance
  if {[dict exists $offsets $name] && [lindex [dict get $offsets $name] 0] eq $clock} {
    lassign [dict get $offsets $name] - offset tolerance
  }
  return [list $name $clock $arrival [expr {[dict get $means $clock] + $offset}] $offset $tolerance]
}

proc offset_means {} {
  sta::worst_slack_cmd max
  set means {}
  foreach clock {core_clk fb_clk apb_clk} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    if {[dict exists $corner_means slow]} { dict set means $clock [dict get $corner_means slow] }
  }
  return $means
}

# For the clock tree stage, with placement estimates. macro_clock_pins holds {iterm gate} for each SRAM clock pin,
# off its net. Each pin gets its own buffer beside the gate, driven from the gate's clock input net. Each round then
# measures every pin, adds a delay buffer ahead of a pin that is early by more than its last buffer's sizing can take
# up, takes one away from a pin that is late, and moves the clock of a pin that is late on its own buffer to the input
# of the tree buffer that drives it. The buffer next to each pin is sized last, to bring the pin nearest its target.
proc build_sram_clocks {block macro_clock_pins tree_buffer offsets_path} {
  set offsets [read_clock_offsets $offsets_path]
  set master [[ord::get_db] findMaster $tree_buffer]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [offset_means]
  set index 0
  set chains {}
  foreach entry $macro_clock_pins {
    lassign $entry iterm gate
    lassign [$gate getLocation] x y
    set net_name macro_clock_[incr index]
    set buffer [odb::dbInst_create $block $master ${net_name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    dict set chains $net_name [list $iterm $buffer 1 0 0]
  }
  global_connect

  set sizing_range 12e-12
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set means [offset_means]
    set changed 0
    dict for {net_name chain} $chains {
      lassign $chain iterm head depth lifts settled
      if {$settled} continue
      lassign [offset_target $iterm $offsets $means] name clock arrival target offset tolerance
      set clock_net [[$head findITerm A] getNet]
      if {$target - $arrival > $sizing_range} {
        lassign [$head getLocation] x y
        set delay [odb::dbInst_create $block $master ${net_name}_delay$depth]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set inner [odb::dbNet_create $block ${net_name}_$depth]
        $inner setSigType CLOCK
        [$head findITerm A] disconnect
        [$delay findITerm A] connect $clock_net
        [$delay findITerm Y] connect $inner
        [$head findITerm A] connect $inner
        dict set chains $net_name [list $iterm $delay [incr depth] $lifts 0]
        incr changed
      } elseif {$arrival - $target > $tolerance && $depth > 1} {
        # Another pin's change on a shared net can leave this one late. Its last delay buffer goes again, and the pin
        # is left to the sizing from then on, so that it cannot swing between two depths.
        set inner [[$head findITerm Y] getNet]
        foreach item [$inner getITerms] {
          if {[$item isInputSignal]} { set next $item }
        }
        $next disconnect
        odb::dbInst_destroy $head
        odb::dbNet_destroy $inner
        $next connect $clock_net
        dict set chains $net_name [list $iterm [$next getInst] [incr depth -1] $lifts 1]
        incr changed
      } elseif {$arrival - $target > $tolerance && $depth == 1 && $lifts < 3} {
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $upper
        dict set chains $net_name [list $iterm $head $depth [incr lifts] 0]
        incr changed
      }
    }
    global_connect
    puts "sram clocks: round $round changed $changed pins"
    if {!$changed} break
  }

  # LAST BUFFER SIZING
  estimate_parasitics -placement
  set means [offset_means]
  dict for {net_name chain} $chains {
    lassign [offset_target [lindex $chain 0] $offsets $means] name clock arrival target offset tolerance
    offset_fit_buffer [$block findInst ${net_name}_buffer] [lindex $chain 0] $target $tolerance 1
  }

  # REPORT
  # Measured after the last change, with the means that it leaves.
  estimate_parasitics -placement
  set means [offset_means]
  puts "sram clocks: pin, clock, target and tolerance, latency from the mean at SS (ps), buffers, tree levels up, last buffer"
  set outside 0
  dict for {net_name chain} $chains {
    lassign $chain iterm head depth lifts
    lassign [offset_target $iterm $offsets $means] name clock arrival target offset tolerance
    set verdict within
    if {abs($arrival - $target) > $tolerance} {
      set verdict OUTSIDE
      incr outside
    }
    puts [format "sram clocks: %-48s %-8s %+6.1f +- %4.1f  %+6.1f  %d %d %s  %s" $name $clock [expr {$offset * 1e12}] \
      [expr {$tolerance * 1e12}] [expr {($arrival - [dict get $means $clock]) * 1e12}] $depth $lifts \
      [[[$block findInst ${net_name}_buffer] getMaster] getName] $verdict]
  }
  puts "sram clocks: [dict size $chains] pins, $outside outside their tolerance"
}

# OFFSET TRIM
# On a routed database with extracted parasitics read, each listed pin is measured against its clock's mean register
# latency at SS, and an SRAM clock pin that is not listed against the mean itself within the tree stage's 20 ps. A pin
# outside its tolerance has the last buffer ahead of it resized or swapped to another Vt. Where no master reaches, one
# delay buffer is added ahead of it (pin too early) or a delay buffer ahead of it is removed (pin too late), and the
# buffer is fitted again. Returns {instances nets}: the cells that were added or changed, which the ECO legalizes, and
# the nets whose pins changed, which it reroutes. A net that was made or joined here has no extracted wires, so the
# figure after the trim counts only the pins' loads on it.
proc offset_trim {block offsets_path {estimated 0}} {
  set offsets [read_clock_offsets $offsets_path]
  set pins [offset_sram_pins $block]
  dict for {name entry} $offsets {
    if {[dict exists $pins $name]} continue
    set inst [$block findInst [string map [list \[ \\\[ \] \\\]] [file dirname $name]]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} {
      error "offset_trim: the list names $name, which the database does not hold"
    }
    dict set pins $name [$inst findITerm [file tail $name]]
  }

  # A change moves the means a little, so a pin left at the edge of its tolerance can leave it. Later passes take up
  # such pins, and each pin is changed in one pass only.
  set instances {}
  set nets {}
  set results {}
  set tried {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack_cmd max
    set means {}
    foreach clock {core_clk fb_clk} {
      lassign [::clock_arrival::measure $clock] - - corner_means
      dict set means $clock [dict get $corner_means slow]
    }
    set moved 0
    dict for {name iterm} $pins {
      lassign [offset_arrival $iterm] clock arrival
      if {$clock eq "" || ![dict exists $means $clock]} {
        puts "offset_trim: $name sees neither core_clk nor fb_clk, left as it is"
        continue
      }
      if {[dict exists $offsets $name]} {
        lassign [dict get $offsets $name] - offset tolerance
      } else {
        lassign [list 0.0 20e-12] offset tolerance
      }
      set target [expr {[dict get $means $clock] + $offset}]
      set before [expr {$arrival - [dict get $means $clock]}]
      if {![dict exists $results $name]} {
        dict set results $name [list $clock $offset $tolerance $before]
      }
      if {abs($arrival - $target) <= $tolerance || [dict exists $tried $name]} continue
      dict set tried $name 1
      incr moved

      set buffer [offset_last_buffer $iterm]
      if {$buffer eq "NULL"} {
        puts "offset_trim: $name is not driven by a buffer, left as it is"
        continue
      }
      set original [[$buffer getMaster] getName]
      lassign [offset_fit_buffer $buffer $iterm $target $tolerance $estimated] arrival earliest
      set changed [expr {[[$buffer getMaster] getName] ne $original}]
      for {set step 0} {$step < 3 && abs($arrival - $target) > $tolerance} {incr step} {
        set input [$buffer findITerm A]
        set input_net [$input getNet]
        # A pin that is late while a faster master would make it early falls between two masters, and one more delay
        # buffer lets a faster last buffer reach it.
        if {$arrival < $target || $earliest < $target - $tolerance} {
          # One more delay buffer of the last one's first master, beside it and driven from its old input net.
          set index 0
          while {[$block findInst [$buffer getName]_trim$index] ne "NULL"} { incr index }
          set delay [odb::dbInst_create $block [[ord::get_db] findMaster $original] [$buffer getName]_trim$index]
          $delay setLocation {*}[$buffer getLocation]
          $delay setPlacementStatus PLACED
          set inner [odb::dbNet_create $block [$buffer getName]_trim${index}_net]
          $inner setSigType CLOCK
          $input disconnect
          [$delay findITerm A] connect $input_net
          [$delay findITerm Y] connect $inner
          $input connect $inner
          lappend instances [$delay getName]
          lappend nets [$input_net getName] [$inner getName]
          if {$estimated} {
            foreach net [list $input_net $inner] { est::estimate_parasitic_net [sta::find_net [$net getName]] }
          }
        } else {
          # A delay buffer that drives only the last one is bypassed and removed.
          set driver [$input_net getFirstOutput]
          if {$driver eq "NULL" || [llength [$input_net getITerms]] != 2} break
          set delay [$driver getInst]
          if {![string match BUF* [[$delay getMaster] getName]]} break
          set outer [[$delay findITerm A] getNet]
          set delay_name [$delay getName]
          set inner_name [$input_net getName]
          $input disconnect
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $input_net
          $input connect $outer
          set instances [lsearch -all -inline -not -exact $instances $delay_name]
          set nets [lsearch -all -inline -not -exact $nets $inner_name]
          lappend nets [$outer getName]
          if {$estimated} { est::estimate_parasitic_net [sta::find_net [$outer getName]] }
          puts "offset_trim: removed $delay_name ahead of [$buffer getName]"
        }
        set changed 1
        lassign [offset_fit_buffer $buffer $iterm $target $tolerance $estimated] arrival earliest
      }
      if {$changed} {
        lappend instances [$buffer getName]
        lappend nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
        puts "offset_trim: $name: [$buffer getName] $original to [[$buffer getMaster] getName]"
      }
    }
    if {!$moved} break
  }

  # BEFORE AND AFTER
  sta::worst_slack_cmd max
  foreach clock [dict keys $means] {
    lassign [::clock_arrival::measure $clock] - - corner_means
    dict set means $clock [dict get $corner_means slow]
  }
  puts "offset_trim: pin, clock, target and tolerance, latency from the mean before and after the trim (ps)"
  dict for {name result} $results {
    lassign $result clock offset tolerance before
    set after [expr {[lindex [offset_arrival [dict get $pins $name]] 1] - [dict get $means $clock]}]
    set verdict [expr {abs($after - $offset) <= $tolerance ? "within" : "OUTSIDE"}]
    puts [format "offset_trim: %-50s %-8s %+6.1f +- %4.1f  %+7.1f  %+7.1f  %s" $name $clock [expr {$offset * 1e12}] \
      [expr {$tolerance * 1e12}] [expr {$before * 1e12}] [expr {$after * 1e12}] $verdict]
  }
  set instances [lsort -unique $instances]
  set nets [lsort -unique $nets]
  puts "offset_trim: changed instances: [llength $instances] ([join $instances {, }])"
  puts "offset_trim: nets to reroute: [llength $nets]"
  return [list $instances $nets]
}
