set platform_dir $::env(CLOCK_TREE_PLATFORM)

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
# The kit's fast SIMPLE libraries have XOR and half-adder arcs that the slow ones lack.
suppress_message STA 1111
source $::env(CLOCK_TREE_LIBRARIES)
define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}

# DESIGN AND CONSTRAINTS
read_db $::env(CLOCK_TREE_DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(CLOCK_TREE_SDC)
if {[regexp -nocase {warning|error} [utl::teeStringEnd]]} {
  error "clock_tree: the constraints do not read cleanly"
}
foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock] [$clock is_propagated]"
}

# PARASITICS
source $platform_dir/setRC.tcl
set parasitics $::env(CLOCK_TREE_PARASITICS)
if {$parasitics eq "spef"} {
  # A net or pin that the SPEF names and the database lacks is left without wires, so any warning stops the run.
  utl::teeStringBegin
  read_spef -corner slow $::env(CLOCK_TREE_SPEF_SLOW)
  read_spef -corner fast $::env(CLOCK_TREE_SPEF_FAST)
  if {[regexp -nocase {warning|error} [utl::teeStringEnd]]} {
    error "clock_tree: the SPEF files do not read cleanly"
  }
} else {
  # The clock tree stage estimates clock wires on M5, so the same layer is used here for placement estimates.
  if {$::env(CLOCK_TREE_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_TREE_WIRE_LAYER)
  }
  estimate_parasitics -$parasitics
}
puts "PARASITICS $parasitics"

# SINKS
# Register clock pins and SRAM clock pins. Clock gates are not sinks.
set sinks {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$master isBlock]} {
      if {[$mterm getSigType] ne "CLOCK" && $pin ni {clk rclk wclk}} continue
    } elseif {![regexp {^(SDFH|DFF)} $name] || $pin ne "CLK"} {
      continue
    }
    lappend sinks "[$inst getName]/$pin"
    dict set kinds "[$inst getName]/$pin" [expr {[$master isBlock] ? "sram" : "register"}]
  }
}

# ARRIVALS
# For each sink, the earliest and the latest rising arrival from a rising clock edge at each corner, measured from
# the clock's edge at its source port. Asking for the worst slack first makes the timer find every arrival.
sta::worst_slack -max
foreach name $sinks {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "SINK $name [dict get $kinds $name] - - - -"
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      set key [list $clock $corner $side]
      if {[dict exists $times $key]} {
        set time [tcl::mathfunc::$side $time [dict get $times $key]]
      }
      dict set times $key $time
    }
    $paths finish
  }
  if {![dict size $times]} {
    puts "SINK $name [dict get $kinds $name] none - - -"
    continue
  }
  dict for {key time} $times {
    lassign $key clock corner side
    if {$side eq "min"} {
      puts [format "SINK %s %s %s %s %.3f %.3f" $name [dict get $kinds $name] $clock $corner $time \
        [dict get $times [list $clock $corner max]]]
    }
  }
}

# SLACK AT THE OFFSET AND SRAM CLOCK PINS
# Paths that the pin launches (from the macro's outputs, or from a register's output) and paths that the checks on it
# capture (into the macro's inputs, or a register's data pin), each side on its own line. A path end is read at once,
# because the next search frees it.
proc report_worst {name pin targets} {
  foreach check {setup hold} delay {max min} {
    foreach corner {slow fast} {
      foreach side {launch capture} arguments [list [list -from $pin] [list -to $targets]] {
        set worst {}
        if {[lindex $arguments 1] ne ""} {
          foreach end [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1] {
            if {[$end is_unconstrained]} continue
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
              set start [get_full_name [[[$end path] start_path] pin]]
              set worst [list $slack $start [get_full_name [$end pin]]]
            }
          }
        }
        if {$worst eq ""} {
          puts "SLACK $name $side $check $corner - - -"
        } else {
          puts [format "SLACK %s %s %s %s %.3f %s %s" $name $side $check $corner {*}$worst]
        }
      }
    }
  }
}

# The list names pins without the escapes that the database keeps in front of brackets.
set plain_names {}
foreach name $sinks {
  dict set plain_names [string map {\\ {}} $name] $name
}
set reported [split [string trim $::env(CLOCK_TREE_PINS)] "\n"]
dict for {plain name} $plain_names {
  if {[dict get $kinds $name] eq "sram" && $plain ni $reported} {
    lappend reported $plain
  }
}
foreach name $reported {
  if {![dict exists $plain_names $name]} continue
  set pin [sta::find_pin [dict get $plain_names $name]]
  if {$pin eq "NULL"} continue
  set targets {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold}} {
      lappend targets [$edge to_pin]
    }
  }
  $edges finish
  report_worst $name $pin [lsort -unique $targets]
}
