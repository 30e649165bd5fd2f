# Cieza-CE floorplan

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
load_design synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in scan flops before sizing, so that the starting utilization counts them
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "floorplan: port scan_en drives no net"
}

# Find every sequential cell first, since the swap destroys instances
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_} $master]} {
    lappend flops $inst
  } elseif {[regexp {^ICGx} $master]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "floorplan: [$inst getName] is a $master, which has no rising-edge scan twin"
  }
}

# Replace each flop by its scan twin under the same name
foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "floorplan: no SDFHx${drive} in flavor $flavor"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
}
puts "floorplan: [llength $flops] flops swapped to SDFH"

# Hang every clock gate's test enable on scan_en
set moved 0
foreach gate $gates {
  set iterm [$gate findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $iterm disconnect
  $iterm connect $scan_enable
  incr moved

  # Remove a tie cell that drove only this pin
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "floorplan: [llength $gates] clock gates, $moved moved onto scan_en"

# Measure cells and memories
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, memories %.1f um2" $cell_area $macro_area]

# Find the memories
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] memories"
  }
  return [lindex $found 0]
}
set in_buf0 [find_macro *u_in_buf0*]
set in_buf1 [find_macro *u_in_buf1*]
set sp_wgt [find_macro *u_sp_wgt*]
set tp_wgt [find_macro *u_tp_wgt*]
foreach slot {0 1 2} {
  set bank_a($slot) [find_macro *u_slot${slot}*u_bank_a*]
  set bank_b($slot) [find_macro *u_slot${slot}*u_bank_b*]
}

# Fit the core into the fixed outline
set site_width 0.054
set row_height 0.270
set stack_height 0.0
foreach inst [list $in_buf0 $sp_wgt $in_buf1] {
  set stack_height [expr {$stack_height + double([[$inst getMaster] getHeight]) / $dbu}]
}
set edge_margin 6.0
set margin [expr {2 * $row_height}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6
    || abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
  error "floorplan: the outline leaves no whole number of sites and rows"
}
if {$core_height < $stack_height + 2 * $edge_margin} {
  error "floorplan: the outline is too low for the west stack"
}
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]

# Snap to whole rows and sites
# An exact half rounds up, rather than as the division's rounding error falls.
proc snap {value pitch} {
  return [expr {round($value / $pitch + 1e-6) * $pitch}]
}

# Cut the northeast quarter of the die
set notch_x [expr {$margin + [snap [expr {$die_width / 2 - $margin}] $site_width]}]
set notch_y [expr {$margin + [snap [expr {$die_height / 2 - $margin}] $row_height]}]
set l_area [expr {$core_width * $core_height - ($core_right - $notch_x + $margin) * ($core_top - $notch_y + $margin)}]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f %.3f), core L %.1f um2, utilization %.1f%%" \
  $die_width $die_height $notch_x $notch_y $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform_tracks

# Cut the rows back to the L
set row_end [expr {round(($notch_x - $margin) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round(($notch_y - $margin) * $dbu)} {
    continue
  }
  lassign [$row getOrigin] x y
  set sites [expr {($row_end - $x) / [$row getSpacing]}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
}

# Block the notch for placement and on every routing layer
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Place a memory at or just above and right of a corner
# The memories' signal pins are 24 nm squares on a 48 nm pitch. The corner
# is rounded down to a site in x and up in y until the pins sit on the M4
# tracks, because the router cannot reach pins off the tracks (DRT-0255).
# Rounding up never overlaps a memory stacked below.
proc put_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
  set site [expr {round($::site_width * $dbu)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu) / $site * $site}] [expr {round($y * $dbu)}]
  set pin [[$inst findITerm clk] getBBox]
  set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch}]
  if {$offset != 0} {
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setLocation $x_dbu [expr {$y_dbu + $track_pitch - $offset}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-36s %4s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stack the west edge, pins east and read pins towards the middle
# The lowest and highest pins of a memory lie 48 nm inside its edge, and
# M4 needs 72 nm between a minimum wire and the wide obstruction of the
# memory next to it, so neighbours stand at least 24 nm apart.
set stack_gap 0.024
set y [expr {$margin + [snap $edge_margin $row_height]}]
put_macro $in_buf1 $margin $y R180
set y [expr {double([[$in_buf1 getBBox] yMax]) / $dbu + $stack_gap}]
put_macro $sp_wgt $margin $y MY
set y [expr {double([[$sp_wgt getBBox] yMax]) / $dbu + $stack_gap}]
put_macro $in_buf0 $margin $y MY

# Keep slots and temporal weights off the corner so that its logic has room
set corner_gap [snap 12.0 $row_height]
set pair_channel [snap 10.0 $site_width]

# Slot 0 against the notch, read pins south towards the corner
# Step the banks by whole sites, so that banks side by side never overlap
set bank_width [expr {ceil([macro_width $bank_a(0)] / $site_width - 1e-6) * $site_width}]
set x [expr {$notch_x - $margin - 2 * $bank_width - $pair_channel}]
set y [expr {$notch_y + $corner_gap}]
put_macro $bank_a(0) $x $y MY
put_macro $bank_b(0) [expr {$x + $bank_width + $pair_channel}] $y R0

# Slots 1 and 2 against the east edge, read pins north towards the corner
set y [expr {$notch_y - $corner_gap - [macro_height $bank_a(1)]}]
set x [expr {$core_right - 4 * $bank_width - 2 * $pair_channel}]
foreach slot {1 2} {
  put_macro $bank_a($slot) $x $y R180
  put_macro $bank_b($slot) [expr {$x + $bank_width + $pair_channel}] $y MX
  set x [expr {$x + 2 * $bank_width + $pair_channel}]
}

# Temporal weights west of the corner, pins east and read pins north
set x [expr {$notch_x - $corner_gap - [macro_width $tp_wgt]}]
put_macro $tp_wgt [snap $x $site_width] [expr {$notch_y - $corner_gap - [macro_height $tp_wgt]}] R180

# Insert taps and end caps
set tap_cell TAPCELL_ASAP7_75t_[dict get $vt_suffix $main_vt]
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Place a row of pins along one edge, each on a track of its layer
proc place_pin_row {pins layer edge start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set depth [expr {4 * $width}]
  lassign $edge side position
  set along $start
  foreach pin $pins {
    if {$side eq "south" || $side eq "north"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set target [expr {round($along * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    set center [expr {double($best) / $dbu}]
    switch $side {
      south { set location [list $center [expr {$position + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $center [expr {$position - $depth / 2}]]; set size [list $width $depth] }
      west  { set location [list [expr {$position + $depth / 2}] $center]; set size [list $depth $width] }
      east  { set location [list [expr {$position - $depth / 2}] $center]; set size [list $depth $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    set along [expr {$along + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Core clock and reset at the inner corner, on the notch's south edge
place_pin_row {clk rst_n} M5 [list north $notch_y] [expr {$notch_x + 1.0}] 1.0

# Output stream on both inner edges, control nearest the corner
set pitch 0.384
set out_pins [concat {out_valid out_ready out_last} [lrange [bus out_data 128] 64 end]]
place_pin_row $out_pins M6 [list east $notch_x] [expr {$notch_y + 2.0}] $pitch
place_pin_row [lrange [bus out_data 128] 0 63] M5 [list north $notch_y] [expr {$notch_x + 3.0}] $pitch

# Weights over the spatial weight memory, activations over the first input buffer
set pitch 0.256
set wgt_pins [concat {wgt_valid wgt_ready wgt_last wgt_dest} [bus wgt_data 256]]
set center [expr {double([lindex [$sp_wgt getLocation] 1]) / $dbu + [macro_height $sp_wgt] / 2}]
place_pin_row $wgt_pins M6 {west 0} [expr {$center - $pitch * [llength $wgt_pins] / 2}] $pitch
set act_pins [concat {act_valid act_ready act_last} [bus act_data 128]]
set y [expr {double([lindex [$in_buf0 getLocation] 1]) / $dbu + 2.0}]
place_pin_row $act_pins M6 {west 0} $y $pitch

# Ring beside the west stack, one scan chain's pins in each eighth of the south edge
set x [expr {$margin + [macro_width $sp_wgt] + 4.0}]
place_pin_row {ring_clk ring_rst_n ring_shift ring_update ring_capture ring_in ring_out scan_in[8] scan_out[8]} \
  M5 {south 0} $x 1.0
set x [expr {$x + 12.0}]
place_pin_row scan_en M5 {south 0} $x 1.0
set step [expr {($die_width - $x - 4.0) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$x + $step}]
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 {south 0} [expr {$x - 1.0}] 1.0
}

# Build the power grid
source flow/cieza_ce/pdn.tcl

save_design floorplan
