# SCAN CLOCK BALANCE
# In shift mode scan_clk reaches every register through the AND gate of its domain's test clock mux and then that
# domain's tree. The trees differ in insertion and the port's wire reaches the three gates at different times, so the
# apb_clk and fb_clk registers were clocked well ahead of the core_clk ones under scan_clk (about 265 ps for apb_clk in
# signoff-1), and the paths between the domains, which are paths of one clock in shift mode, missed hold. A chain of
# buffers on the scan_clk input of each earlier domain's mux delays that domain to the core_clk registers' mean. The
# functional clocks do not pass these buffers.
#
# Sourced by cts.tcl after the tree is built, with the functional constraints loaded and the clocks propagated. It
# leaves the functional constraints as it found them.

namespace eval scan_balance {
  variable buffer BUFx2_ASAP7_75t_R
  variable tolerance 10e-12
  variable domains {core_clk u_core_clock_mux fb_clk u_fb_clock_mux apb_clk u_apb_clock_mux}

  # The scan_clk input pin of a domain's mux: the gate of that mux which scan_clk, or a chain on it, drives.
  proc mux_gate {block mux} {
    set found {}
    foreach inst [$block getInsts] {
      if {![string match "$mux/*" [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match scan_* [$net getName]] && [$iterm isInputSignal]} {
          lappend found $iterm
        }
      }
    }
    if {[llength $found] != 1} {
      error "scan_balance: expected one scan clock input in $mux, found [llength $found]"
    }
    return [lindex $found 0]
  }

  # {domain seconds}: the mean slow-corner latency under scan_clk of each domain's registers.
  proc means {domain_of} {
    set block [ord::get_db_block]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 1 [get_ports test_mode]
    unset_case_analysis [get_ports scan_clk]
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_clk]
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    delete_clock [get_clocks scan_clk]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_clk]
    if {![dict exists $latencies scan_clk]} {
      error "scan_balance: scan_clk reaches no register"
    }
    set sums {}
    set unknown 0
    dict for {pin corners} [dict get $latencies scan_clk] {
      set name [sta::get_full_name $pin]
      if {![dict exists $domain_of $name]} {
        incr unknown
        continue
      }
      set domain [dict get $domain_of $name]
      dict incr counts $domain
      set sum [expr {[dict exists $sums $domain] ? [dict get $sums $domain] : 0.0}]
      dict set sums $domain [expr {$sum + [dict get $corners slow]}]
    }
    if {$unknown} {
      error "scan_balance: $unknown registers on scan_clk belong to no functional clock"
    }
    return [dict map {domain sum} $sums {expr {$sum / [dict get $counts $domain]}}]
  }

  proc run {} {
    variable buffer
    variable tolerance
    variable domains
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]

    # Each register's functional clock, from the built trees.
    set domain_of {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        dict set domain_of [sta::get_full_name $pin] $clock
      }
    }

    set chains {}
    set gain {}
    set indices {}
    for {set round 1} {$round <= 8} {incr round} {
      set means [means $domain_of]
      set target [dict get $means core_clk]
      set report [lmap {domain mux} $domains {format "%s %.1f ps" $domain [expr {[dict get $means $domain] * 1e12}]}]
      puts "scan_balance: round $round, mean latency under scan_clk at SS: [join $report {, }]"
      set added 0
      foreach {domain mux} $domains {
        if {$domain eq "core_clk"} continue
        set late [expr {$target - [dict get $means $domain]}]
        if {[dict exists $chains $domain]} {
          lassign [dict get $chains $domain] count before
          if {$count > 0} {
            dict set gain $domain [expr {($before - $late) / $count}]
          }
        }
        if {$late <= $tolerance} {
          dict set chains $domain [list 0 $late]
          continue
        }
        # The first round adds one buffer to learn its delay, which includes the wire that it cuts off; later rounds
        # add as many as the deficit needs at the delay that the last round's buffers gave, to the nearest buffer.
        set count 1
        if {[dict exists $gain $domain] && [dict get $gain $domain] > 1e-12} {
          set count [expr {int(round($late / [dict get $gain $domain]))}]
        }
        if {$count == 0} {
          dict set chains $domain [list 0 $late]
          continue
        }
        set iterm [mux_gate $block $mux]
        lassign [[$iterm getInst] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
          dict incr indices $domain
          set index [dict get $indices $domain]
          set inst [odb::dbInst_create $block $master scan_clk_${domain}_delay$index]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set net [odb::dbNet_create $block scan_clk_${domain}_$index]
          $net setSigType CLOCK
          set source [$iterm getNet]
          $iterm disconnect
          [$inst findITerm A] connect $source
          [$inst findITerm Y] connect $net
          $iterm connect $net
        }
        dict set chains $domain [list $count $late]
        incr added $count
      }
      global_connect
      if {!$added} break
    }
    foreach {domain mux} $domains {
      set count [expr {[dict exists $indices $domain] ? [dict get $indices $domain] : 0}]
      puts [format "scan_balance: %s, %d buffers on the scan_clk input of %s" $domain $count $mux]
    }
  }
}

scan_balance::run
