source [file join [file dirname [info script]] load.tcl]
load_stage 2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and the block pins on the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The feedback pins on the west edge are placed between these M6 straps.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 vias stand 34 nm apart, and the rule asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# M5 straps cross the macros' horizontal M4 supply pins and join the M6 straps above. At a pitch of 2.7 um the
# coefficient macro, 14.6 um wide and drawing 3.4 mW in signoff's power figures, took 14.1 mV of static drop at its
# pins, the block's worst (2.01% for a limit of 2%, signoff-1); the pitch of 1.35 um doubles its straps and vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PIN TRACKS
# The feedback pins leave the west edge on M6 and must not share a track with an M6 strap.
set block [ord::get_db_block]
set strap_bands {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_bands [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set spacing [[[ord::get_db_tech] findLayer M6] getSpacing]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      foreach band [lsort -unique $strap_bands] {
        lassign $band low high
        if {[$box yMax] + $spacing > $low && [$box yMin] - $spacing < $high} {
          error "pdn: pin [$bterm getName] shares its M6 track with a strap"
        }
      }
    }
  }
}

write_stage 2_pdn.odb
