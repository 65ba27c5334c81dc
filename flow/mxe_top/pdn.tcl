# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# M7 FEED LINES
# Single-track lines, VSS and VDD on the two free tracks between reserved
# ones. Twenty pitches make one column step, so every partition gets 19
# pairs 6.72 um apart and every channel one, at its middle. Each pair
# takes two of the 70 free M7 tracks (of 105) in its pitch. With ten pitches
# (13.4 um) the current that a partition draws away from its feed points ran
# along its single 0.288 um M6 straps and gave most of the top's drop.
# The sign-off solver draws a partition's current at the middle of its M6
# straps, and twenty pitches put a pair there, ten pitches from the channel.
# Closer lines did little for the top in the 1.2 GHz study (one M8 strap
# of each net, 341 mW: 2.14% at 4.8 um for 2.16% at 6.72 um), and at
# 3.84 um, with no pair at the middle, the drop rose to 2.27%.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set m7_width [$m7 getWidth]
set west [[$block findInst u_part0] getBBox]
set east [[$block findInst u_part1] getBBox]
set feed_pitch [expr {([$east xMin] - [$west xMin]) / 20}]
if {$feed_pitch % (3 * $m7_step) != 0} {
  error "pdn: column step is no multiple of twenty feed pitches"
}
set channel_centre [expr {([$west xMax] + [$east xMin]) / 2}]
set first_free [expr {$m7_origin + $m7_step * (3 * int(($channel_centre - $m7_origin) / (3 * $m7_step)) + ($reserved_phase + 1) % 3)}]
set feed_offset [micron [expr {($first_free - [$core xMin]) % $feed_pitch}]]
set feed_pitch [micron $feed_pitch]

# M8 STRAPS
# Laid over every M6 strap of the partitions, each over one of its own net,
# so that every M6-to-M8 join is a via stack. With wider straps over
# every second pair only, half the joins ran 5.4 um along a single-track M7
# line, which gave most of the top's 6.4% drop. Both partition rows share the
# phase, as the floorplan keeps their step at 10.8 um.
proc strap_centres {master net} {
  set centres {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer $centres]
}
set part [$block findInst u_part0]
set part_y [lindex [$part getLocation] 1]
set vss_y [expr {$part_y + [lindex [strap_centres [$part getMaster] VSS] 0]}]
foreach centre [strap_centres [$part getMaster] VDD] {
  set vdd_y [expr {$part_y + $centre}]
  if {$vdd_y > $vss_y} {
    break
  }
}
# Each strap is 0.48 um, grown away from the other net's strap of the pair,
# so that both stay under the 0.5 um width above which the pair's 0.096 um
# gap breaks the M8 spacing table.
set m8_width 0.48
set m8_shift [expr {($m8_width - 0.288) / 2}]
set m8_pitch 5.4
# A second strap of each net lies beside the first, on the side away from
# the other net, at the same 0.096 um gap: four straps of 0.48 um in every
# 5.4 um. The M8 straps carry the current across the partition rows from the
# M9 straps under the bumps to the middle of each partition, where the
# sign-off solver draws it, and that run gave most of the top's drop. At the
# 1.2 GHz grade's 341 mW the second strap took the top from 2.16% to 1.72%
# (VDD) and 1.69% to 1.41% (VSS) in the floorplan study
# (flow/mxe_top/drop_estimate.py). A single wider strap is not possible, as
# above; narrow ones need only 0.04 um to their neighbours.
set m8_gap 0.096
set m8_step [expr {$m8_width + $m8_gap}]
# The offset of a strap centred d um above y (dbu), within the strap pitch
proc m8_offset {y d} {
  global core m8_pitch
  return [expr {fmod([micron [expr {$y - [$core yMin]}]] + $d + 100 * $m8_pitch, $m8_pitch)}]
}

# CORE GRID
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [micron $m7_width] -spacing [micron [expr {$m7_step - $m7_width}]] \
  -pitch $feed_pitch -offset $feed_offset
foreach d [list [expr {-$m8_shift}] [expr {-$m8_shift - $m8_step}]] {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [m8_offset $vss_y $d] -nets VSS
}
foreach d [list $m8_shift [expr {$m8_shift + $m8_step}]] {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [m8_offset $vdd_y $d] -nets VDD
}
# Dense M9 straps at the kit's widest M9 (2 um), since M9 is thin and carries the
# whole block from the bumps.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The core grid runs on over the partitions; their M6 supply pins join the
# feed lines above them.
define_pdn_grid -name partitions -macro -cells mxe_part -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $stage_dir/pdn_failed_vias.rpt

# No supply wire may lie on a reserved M7 track.
set misplaced 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set track [expr {double($centre - $m7_origin) / $m7_step}]
      if {abs($track - round($track)) > 0.01 || int(round($track)) % 3 == $reserved_phase} {
        puts "pdn: M7 wire at ([micron [$wire xMin]] [micron [$wire yMin]]) ([micron [$wire xMax]] [micron [$wire yMax]]) off the free tracks"
        incr misplaced
      }
    }
  }
}
if {$misplaced > 0} {
  error "pdn: $misplaced M7 supply wires off the free tracks"
}
