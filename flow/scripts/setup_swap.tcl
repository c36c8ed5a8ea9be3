# SETUP REPAIR BY THRESHOLD SWAP
# Logic cells on the SS setup paths that end below the target slack go to their super-low threshold flavor, round by
# round, until no such path holds a cell left to swap. The flavors keep the cell's footprint (eco.tcl, FOOTPRINTS), so
# no wire changes and every net keeps its extracted parasitics: the swap is judged on the routed wires themselves.
# Clock tree cells, flops, latches, clock gates and macros stay as they are, so no clock arrival moves. The cells get
# faster on their hold paths as well, which the hold repair that follows meets.
proc setup_swap {block target} {
  set before_wns [sta::worst_slack -max -corner slow]
  set before_tns [sta::total_negative_slack -max -corner slow]
  set swapped 0
  set round 0
  while 1 {
    incr round
    set candidates [dict create]
    set ends 0
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $target \
      -group_path_count 1000000 -endpoint_path_count 1] {
      incr ends
      foreach pin [[$end path] pins] {
        set sta_inst [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base]} continue
        if {[footprint $master] ne "${base}*"} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        if {$clocked} continue
        dict set candidates [$inst getName] [list $sta_inst ${base}SL]
      }
    }
    puts [format "setup swap: round %d, %d endpoints below %.1f ps, %d cells to swap" $round $ends $target \
      [dict size $candidates]]
    if {[dict size $candidates] == 0} break
    dict for {name swap} $candidates {
      lassign $swap sta_inst cell
      set lib_cell [lindex [get_lib_cells $cell] 0]
      if {$lib_cell eq ""} {
        error "setup swap: no library cell $cell"
      }
      replace_cell $sta_inst $lib_cell
      incr swapped
    }
  }
  puts [format "setup swap: %d cells swapped; SS setup WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps" $swapped \
    $before_wns [sta::worst_slack -max -corner slow] $before_tns [sta::total_negative_slack -max -corner slow]]
}
