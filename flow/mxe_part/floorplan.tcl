source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_netlist
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# CORE SIZE
# The core holds cells, scan flops already counted at their own size, taps and
# macros at 52%. Taps are first estimated from a trial floorplan.
set utilization 0.52
set aspect [expr {100.0 / 115.0}]
set margin 1.08
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: cells with scan flops [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macro origin at or above y (microns) on a row, with its pins on M4 tracks
proc aligned_y {y master} {
  global block tech row_height core_y
  set grid [$block findTrackGrid [$tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pin_centre 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set row [dbu $row_height]
  set k [expr {int(ceil(([dbu $y] - [dbu $core_y]) / double($row)))}]
  for {set tries 0} {$tries < 200} {incr tries} {
    set candidate [expr {[dbu $core_y] + $k * $row}]
    if {($candidate + $pin_centre - $origin) % $step == 0} {
      return [micron $candidate]
    }
    incr k
  }
  error "floorplan: no row puts [$master getName] on M4 tracks"
}

proc place_at {inst x y orientation} {
  set x [expr {round($x * 1000) / 1000.0}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# MACROS
# Banks stand in two columns at the west and east edges with their pins
# facing inward: lane pairs 0 and 1 (banks 0, 1, 4, 5) west, mirrored, and
# lane pairs 2 and 3 east. Each column runs north to south by lane pair and
# then tile buffer. The checksum macro stands at the south edge, centred.
set halo 2.16
set bank_gap 2.16
proc place_macros {} {
  global block core_x core_y core_width core_height halo bank_gap site_width
  set banks {}
  set checksum {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "fakeram7_128x64" && [regexp {bank\D{0,3}([0-9]+)} [$inst getName] -> index]} {
      lappend banks [list $index $inst]
    } elseif {[$master getName] eq "fakeram7_256x32"} {
      lappend checksum $inst
    } else {
      error "floorplan: unexpected macro [$inst getName]"
    }
  }
  if {[llength $banks] != 8 || [llength $checksum] != 1} {
    error "floorplan: expected 8 banks and 1 checksum macro"
  }

  set bank_master [[lindex $banks 0 1] getMaster]
  set bank_width [micron [$bank_master getWidth]]
  set bank_height [micron [$bank_master getHeight]]
  set stack [expr {4 * $bank_height + 3 * $bank_gap}]
  set top_y [aligned_y [expr {$core_y + ($core_height + $stack) / 2 - $bank_height}] $bank_master]
  foreach item $banks {
    lassign $item index inst
    set pair [expr {$index % 4}]
    set buffer [expr {$index / 4}]
    set slot [expr {2 * ($pair % 2) + $buffer}]
    set y [expr {$top_y - $slot * ($bank_height + $bank_gap)}]
    if {$pair < 2} {
      place_at $inst $core_x $y MY
    } else {
      place_at $inst [expr {$core_x + $core_width - $bank_width}] $y R0
    }
  }

  set inst [lindex $checksum 0]
  set master [$inst getMaster]
  set x [expr {$core_x + floor(($core_width - [micron [$master getWidth]]) / 2 / $site_width) * $site_width}]
  place_at $inst $x [aligned_y $core_y $master] R0
}

proc build_floorplan {width height} {
  global margin core_x core_y core_width core_height site_name halo
  set core_x $margin
  set core_y $margin
  set core_width $width
  set core_height $height
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  source $::env(KIT_DIR)/openRoad/make_tracks.tcl
  place_macros
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
}

proc tap_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE" || [string match TAPCELL* [$master getName]]} {
      set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
  }
  return $area
}

proc remove_taps {} {
  global block
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# The bank columns set a least height.
proc core_for {area} {
  global utilization aspect site_width row_height bank_gap halo
  set core_area [expr {$area / $utilization}]
  set least_height [expr {4 * 21.6 + 3 * $bank_gap + 2 * $halo}]
  set height [expr {max(sqrt($core_area * $aspect), $least_height)}]
  set height [snap_up $height [expr {8 * $row_height}]]
  set width [snap_up [expr {$core_area / $height}] $site_width]
  return [list $width $height]
}

# Trial with no taps, then the real size with the trial's tap area
lassign [core_for [expr {$cell_area + $macro_area}]] width height
build_floorplan $width $height
set taps [tap_area]
remove_taps
lassign [core_for [expr {$cell_area + $macro_area + $taps}]] width height
puts "floorplan: 52% of this netlist needs a core of $width x $height um"

# FROZEN OUTLINE
# The outline was frozen with the RTL: the core that 52% gave at the freeze.
# A netlist that needs more fails here rather than moving the outline.
set frozen_width 123.822
set frozen_height 108.0
if {$width > $frozen_width + 1e-6 || $height > $frozen_height + 1e-6} {
  error "floorplan: the netlist needs $width x $height um at 52%, beyond the frozen core"
}
set width $frozen_width
set height $frozen_height
build_floorplan $width $height
puts "floorplan: core $width x $height um, taps [format %.1f [tap_area]] um2"

# SCAN FLOPS
swap_to_scan_flops scan_en
read_sdc $::env(SDC)

lassign [area_figures] cells cell_area macro_area core_area
set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "floorplan: utilization [format %.2f $share]% with scan flops, taps and macros"

# PINS AND GRID
source $::env(FLOW_DIR)/mxe_part/pins.tcl
source $::env(FLOW_DIR)/mxe_part/pdn.tcl

set_routing_layers -signal M2-M6 -clock M2-M6

save_stage
