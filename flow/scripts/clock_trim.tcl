# ARRIVALS
# Arrivals are read as signoff reads them, midway between early and late at each register's clock pin, at SS with
# placement parasitics.
proc trim_latencies {clock} {
  estimate_parasitics -placement
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set times {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set times [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [dict get $corners slow]
  }
  return $times
}

proc trim_summary {times} {
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# The input pin of a cell that passes the clock on: a buffer's A or a clock gate's CLK.
proc trim_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} { return [$inst findITerm A] }
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  return NULL
}

# From a register clock pin back to the first delay buffer: {delay_buffer load_iterm}, or {} if there is none.
proc trim_find_branch {block pin_name} {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return {} }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { return {} }
  set load $iterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$load getNet]
    if {$net eq "NULL"} { return {} }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]] || [string match */delaybuf_* [$inst getName]]} {
      return [list $inst $load]
    }
    set input [trim_clock_input $inst]
    if {$input eq "NULL"} { return {} }
    set load $input
  }
  return {}
}

# The clock pins of the registers below an iterm, by name.
proc trim_registers_below {iterm times} {
  set found {}
  set todo [list $iterm]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set name [[$current getInst] getName]/[[$current getMTerm] getName]
    if {[dict exists $times $name]} {
      lappend found $name
      continue
    }
    set inst [$current getInst]
    if {[trim_clock_input $inst] eq "NULL"} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach next [[$out getNet] getITerms] {
        if {[$next isInputSignal]} { lappend todo $next }
      }
    }
  }
  return $found
}

# TRIM
# The tree builder balances each clock gate's subtree as one sink and can put a subtree behind more delay buffers than
# it needs. Each round takes the latest register more than the margin after the mean, moves the branch that its clock
# path takes from the first delay buffer's output to that buffer's input, and undoes the move unless the branch gets
# earlier with neither end of the clock's spread getting worse.
proc trim_clock_tree {block clock rounds margin} {
  set times [trim_latencies $clock]
  lassign [trim_summary $times] low mean high
  puts [format "trim: %s start min %.1f mean %.1f max %.1f skew %.1f ps" $clock [expr {$low * 1e12}] \
    [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
  set tried {}
  set moves 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # The latest register more than the margin after the mean whose path has an untried delay buffer.
    set branch {}
    foreach {name time} [lsort -stride 2 -index 1 -real -decreasing $times] {
      if {$time < $mean + $margin} break
      set found [trim_find_branch $block $name]
      if {![llength $found]} continue
      lassign $found buffer load
      set key [[$load getInst] getName]/[[$load getMTerm] getName]
      if {[dict exists $tried $key]} continue
      set branch $found
      break
    }
    if {![llength $branch]} break
    lassign $branch buffer load
    set key [[$load getInst] getName]/[[$load getMTerm] getName]
    dict set tried $key 1
    set below [trim_registers_below $load $times]
    set branch_high 0
    foreach name $below {
      set branch_high [expr {max($branch_high, [dict get $times $name])}]
    }
    set output [$load getNet]
    set input [[$buffer findITerm A] getNet]
    $load disconnect
    $load connect $input
    set new_times [trim_latencies $clock]
    lassign [trim_summary $new_times] new_low new_mean new_high
    set new_branch_low inf
    set new_branch_high 0
    foreach name $below {
      set new_branch_low [expr {min($new_branch_low, [dict get $new_times $name])}]
      set new_branch_high [expr {max($new_branch_high, [dict get $new_times $name])}]
    }
    set slack 0.5e-12
    if {[llength $below] && $new_branch_high < $branch_high - 1e-12 && $new_high <= $high + $slack \
          && $new_low >= $low - $slack && $new_branch_low >= $low - $slack} {
      incr moves
      puts [format "trim: round %d moved %s (%d registers, %.1f to %.1f ps) ahead of %s: min %.1f mean %.1f max %.1f skew %.1f ps" \
        $round $key [llength $below] [expr {$branch_high * 1e12}] [expr {$new_branch_high * 1e12}] [$buffer getName] \
        [expr {$new_low * 1e12}] [expr {$new_mean * 1e12}] [expr {$new_high * 1e12}] [expr {($new_high - $new_low) * 1e12}]]
      set times $new_times
      lassign [list $new_low $new_mean $new_high] low mean high
      if {[llength [$output getITerms]] == 1} {
        puts "trim: removed [$buffer getName], left without loads"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
    } else {
      $load disconnect
      $load connect $output
      puts [format "trim: round %d kept %s behind %s (%d registers; max %.1f, branch %.1f to %.1f ps)" $round $key \
        [$buffer getName] [llength $below] [expr {$new_high * 1e12}] [expr {$new_branch_low * 1e12}] \
        [expr {$new_branch_high * 1e12}]]
    }
  }
  set times [trim_latencies $clock]
  lassign [trim_summary $times] low mean high
  puts [format "trim: %s end after %d moves: min %.1f mean %.1f max %.1f skew %.1f ps" $clock $moves \
    [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}
