# Cieza-CE B0 respin

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set b0_dir [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "build/${top}_b0"}]
set eco_dir $b0_dir/eco_b0
file mkdir $eco_dir

# Take the fillers out, as before A0's detailed route
# With them in, the router's pin access scans eight times the instances
# and chose no access point for some untouched scan pins (DRT-1231). The
# final stage fills the rows again.
remove_fillers

# Spare-cell procedures, the free spares and their crowding
set eco_name eco_b0
source flow/cieza_ce/eco_spares.tcl

# Find the clamp mux of each lane
set lanes {0 1 2 3}
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set high($lane) [rtl_net $prefix.clamp_high]
  set mux {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set clamped($lane,$bit) [rtl_net "$prefix.clamped\[$bit\]"]
    lappend mux [driver $clamped($lane,$bit)]
  }
  set anchor($lane) [centroid $mux]
  set result_loads($lane) [loads $clamped($lane,0)]

  # Take bit 7 inverted from the input of its driver where that is an inverter
  set sign [driver $clamped($lane,7)]
  if {[string match INV* [[$sign getMaster] getName]]} {
    set negative_n($lane) [[$sign findITerm A] getNet]
  } else {
    set negative_n($lane) [gate 1 INVx $anchor($lane) [list $clamped($lane,7)] $prefix.clamped_7_n "lane $lane bit 7 inverted"]
  }
}

# Build the clear-bit terms and the 0x80 detector of each lane
# These gates lie on the flag's path, which is the tight one, so they take
# the spares nearest to their lane first. The terms of bits 6 to 1 serve
# both changes. The detector does not start from the forced bit 0 of
# change 1, which would put two more gates on the flag's path.
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set zero_6_5($lane) [gate 1 NOR2x $anchor($lane) [list $clamped($lane,6) $clamped($lane,5)] $prefix.zero_6_5 "lane $lane bits 6 and 5 clear"]
  set zero_4_3 [gate 1 NOR2x $anchor($lane) [list $clamped($lane,4) $clamped($lane,3)] $prefix.zero_4_3 "lane $lane bits 4 and 3 clear"]
  set zero_2_1 [gate 1 NOR2x $anchor($lane) [list $clamped($lane,2) $clamped($lane,1)] $prefix.zero_2_1 "lane $lane bits 2 and 1 clear"]
  set any_4_1($lane) [gate 1 NAND2x $anchor($lane) [list $zero_4_3 $zero_2_1] $prefix.any_4_1 "lane $lane any of bits 4 to 1"]

  set negative_0 [gate 2 NOR2x $anchor($lane) [list $negative_n($lane) $clamped($lane,0)] $prefix.negative_even "lane $lane bit 7, bit 0 clear"]
  set upper_n [gate 2 NAND2x $anchor($lane) [list $negative_0 $zero_6_5($lane)] $prefix.not_minimum_upper "lane $lane bits 7, 6, 5 and 0 off 0x80"]
  set minimum [gate 2 NOR2x $anchor($lane) [list $any_4_1($lane) $upper_n] $prefix.at_minimum "lane $lane at 0x80"]
  set saturated($lane) [gate 2 AO22x $anchor($lane) \
    [list $high($lane) $high($lane) $minimum $minimum] $prefix.saturated "lane $lane saturated"]
}

# Change 2: sticky flag between the lanes
# The next state is ~reset & (flag | valid & any lane), one AO22 of two
# early terms, so that a lane passes only three gates to the flag.
set middle [centroid [lmap lane $lanes {driver $saturated($lane)}]]
set flag_register [take_spare 2 SDFH $middle "flag register" clk]
set flag_n [[$flag_register findITerm QN] getNet]
touch $flag_n
$flag_n rename u_tp_requant.saturation_q_n
set at_flag [center $flag_register]
set clear_0_1 [gate 2 NOR2x $middle [list $saturated(0) $saturated(1)] u_tp_requant.unsaturated_0_1 "lanes 0 and 1 clear"]
set clear_2_3 [gate 2 NOR2x $middle [list $saturated(2) $saturated(3)] u_tp_requant.unsaturated_2_3 "lanes 2 and 3 clear"]
set any_lane [gate 2 NAND2x $at_flag [list $clear_0_1 $clear_2_3] u_tp_requant.any_saturated "any lane saturated"]
set valid_set [odb::dbNet_create $block u_tp_requant.saturation_may_set]
set hold [odb::dbNet_create $block u_tp_requant.saturation_hold]
set next [gate 2 AO22x $at_flag [list $valid_set $any_lane $hold $hold] u_tp_requant.saturation_next "flag next state"]
attach [$flag_register findITerm D] $next

# Change 1: force bit 0
# This path keeps more slack than the flag's, so it takes the spares left
# near each lane. Its AO22 may lie up to forced_reach um farther than the
# nearest free one, to find one with fewer other nets over its inputs:
# the clamp stage keeps over 390 ps of slack at SS (make clamp_slack).
set forced_reach 15.0
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set negative_4_1 [gate 1 NOR2x $anchor($lane) [list $negative_n($lane) $any_4_1($lane)] $prefix.negative_4_1 "lane $lane bit 7, bits 4 to 1 clear"]
  # Bit 0 takes both B pins and the two terms the A pins, as in the flag's
  # gate: B1 and B2 stand 54 nm apart, closer than two via pads of two
  # nets on one track allow (31 nm between their ends), while one net on
  # both needs a single access. With the terms on the B pins, the route
  # found no way into spare_67_mux/B1 and B2 once a clean rebuild of A0
  # had put another net's M2 over B2 (B0 respin record).
  set symmetric($lane) [gate 1 AO22x $anchor($lane) \
    [list $zero_6_5($lane) $negative_4_1 $clamped($lane,0) $clamped($lane,0)] $prefix.symmetric_0 "lane $lane bit 0 forced" \
    $forced_reach]

  # Move the lane result register's bit 0 onto the new bit
  foreach iterm $result_loads($lane) {
    attach $iterm $symmetric($lane)
  }
}

# Take the core reset from its copy nearest to the flag
# Repair buffered core_reset, so every copy behind its buffers is a candidate.
set resets [list [rtl_net core_reset]]
for {set index 0} {$index < [llength $resets]} {incr index} {
  foreach iterm [loads [lindex $resets $index]] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend resets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set reset [lindex $resets 0]
foreach net $resets {
  if {[distance [driver $net] $at_flag] < [distance [driver $reset] $at_flag]} {
    set reset $net
  }
}

# Change 2: early terms of the flag
set valid_n [[[rtl_register {u_tp_requant.stage_valid_q[3]}] findITerm QN] getNet]
gate 2 NOR2x $at_flag [list $reset $valid_n] [$valid_set getName] "valid out of reset"
gate 2 NOR2x $at_flag [list $reset $flag_n] [$hold getName] "flag out of reset"

# Free the tie cell's net, which carries the flag to the ring from here on
# The tie cell stays placed and drives a stub net of its own, so a later
# change can take a constant from it. (Left with no net at all, the cell
# counts as removed in the frozen check's netlist.) The freed net takes
# the name that the B0 netlist gives the flag.
set tie [$block findInst u_ring.u_saturation_tie.u_tie]
set status_net [[$tie findITerm L] getNet]
set status_loads [loads $status_net]
set status_anchor [centroid [lmap iterm $status_loads {$iterm getInst}]]
foreach iterm $status_loads {
  attach $iterm NULL
}
attach [$tie findITerm L] [odb::dbNet_create $block u_ring.u_saturation_tie.spare_low]
$status_net rename saturation
set flag [gate 2 INVx $at_flag [list $flag_n] saturation "flag"]

# Change 2: two-flop synchronizer on ring_clk into status bit 77
# SDFHx1 has only QN, so an inverter after each stage keeps every register
# at the polarity of its RTL twin.
set first [take_spare 2 SDFH $status_anchor "synchronizer first stage" ring_clk 1]
attach [$first findITerm D] $flag
set first_q [gate 2 INVx $status_anchor [list [[$first findITerm QN] getNet]] u_ring.u_saturation_sync.first_stage "first stage inverted"]
set second [take_spare 2 SDFH $status_anchor "synchronizer second stage" ring_clk]
attach [$second findITerm D] $first_q
set status [gate 2 INVx $status_anchor [list [[$second findITerm QN] getNet]] u_ring.saturation_sync "second stage inverted"]
foreach iterm $status_loads {
  attach $iterm $status
}
touch [[$first findITerm QN] getNet]
touch [[$second findITerm QN] getNet]

# Report the spares of each change
set gate_limit 30
foreach change {1 2} {
  set gates 0
  set flops 0
  foreach entry $used {
    lassign $entry entry_change role name master gap
    if {$entry_change != $change} {
      continue
    }
    if {[string match SDFH* $master]} {
      incr flops
    } else {
      incr gates
    }
    puts [format "eco_b0: change %d  %-18s %-22s %5.1f um  %s" $change $name $master $gap $role]
  }
  puts "eco_b0: change $change uses $gates gates and $flops flops"
  if {$gates >= $gate_limit} {
    error "eco_b0: change $change needs $gates gates, fewer than $gate_limit allowed"
  }
}
puts "eco_b0: [dict size $touched] nets touched"

# Route again the nets whose A0 wire leaves a new connection no access
# With every other wire held and new vias inside their pins, the route of
# the touched nets found no access to spare_88_mux/B2 (a pin 94 nm tall)
# under the M2 wire of slot_word0[98]: a short marker between the two nets
# stayed through 20 iterations. That net loses its wires too.
foreach name {slot_word0[98]} {
  touch [rtl_net $name]
}

# Keep A0's vias that leave their pin, and unroute the touched nets
unroute_touched $eco_dir

# Report the paths through the changes on placement estimates
estimate_parasitics -placement
foreach lane $lanes {
  report_checks -path_delay max -through [get_nets [$symmetric($lane) getName]] -format end -digits 1
}
report_checks -path_delay max -to [$flag_register getName]/D -format end -digits 1

write_patched $eco_dir
