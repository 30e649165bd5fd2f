# Cieza-CE C1 respin

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Take the fillers out, as before C0's detailed route
remove_fillers

# Spare-cell procedures, the free spares and their crowding
set eco_name eco_c1
source flow/cieza_ce/eco_spares.tcl

# Escape the brackets of a bus bit, as the database stores them
proc bus_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Follow a clock-gated register's clock back to its gate's enable
proc gated_enable {register} {
  set iterm [$register findITerm CLK]
  for {set depth 0} {$depth < 30} {incr depth} {
    set source [driver [$iterm getNet]]
    if {$source eq "NULL"} {
      break
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [[$source findITerm ENA] getNet]
    }
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  error "eco_c1: no clock gate behind the clock of [$register getName]"
}

# Take an inverted copy of a net
# An inverter that the net already drives serves; otherwise a spare does.
proc inverted {part net point output role} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match INVx* [[$inst getMaster] getName]] && ![regexp {^spare_} [$inst getName]]} {
      puts "eco_c1: $role from [$inst getName]"
      return [[$inst findITerm Y] getNet]
    }
  }
  return [gate $part INVx $point [list $net] $output $role]
}

# Evaluate a gate of the kit from its name
# Covers the plain gates and the AND-OR families (AO, OA, AOI, OAI with
# group sizes in pin order A, B, C, D), which is what synthesis put ahead
# of the running settings.
proc pin_value {values pin} {
  if {![dict exists $values $pin]} {
    error "eco_c1: no value for pin $pin"
  }
  return [dict get $values $pin]
}
proc gate_value {master values} {
  if {[regexp {^(INV|BUF)x} $master -> kind]} {
    set a [pin_value $values A]
    return [expr {$kind eq "INV" ? !$a : $a}]
  }
  if {[regexp {^(N?AND|N?OR|XN?OR)([2-5])x} $master -> kind size]} {
    set inputs [lmap pin [lrange {A B C D E} 0 [expr {$size - 1}]] {pin_value $values $pin}]
    switch $kind {
      AND { set result [expr {[lsearch $inputs 0] < 0}] }
      NAND { set result [expr {[lsearch $inputs 0] >= 0}] }
      OR { set result [expr {[lsearch $inputs 1] >= 0}] }
      NOR { set result [expr {[lsearch $inputs 1] < 0}] }
      XOR { set result [expr {[::tcl::mathop::^ {*}$inputs]}] }
      XNOR { set result [expr {![::tcl::mathop::^ {*}$inputs]}] }
    }
    return $result
  }
  if {[regexp {^(AO|OA)(I?)([1-4]+)x} $master -> kind invert sizes]} {
    set terms {}
    foreach letter {A B C D} size [split $sizes {}] {
      if {$size eq {}} {
        break
      }
      if {$size == 1} {
        set inputs [list [pin_value $values $letter]]
      } else {
        set inputs {}
        for {set index 1} {$index <= $size} {incr index} {
          lappend inputs [pin_value $values $letter$index]
        }
      }
      if {$kind eq "AO"} {
        lappend terms [expr {[lsearch $inputs 0] < 0}]
      } else {
        lappend terms [expr {[lsearch $inputs 1] >= 0}]
      }
    }
    if {$kind eq "AO"} {
      set result [expr {[lsearch $terms 1] >= 0}]
    } else {
      set result [expr {[lsearch $terms 0] < 0}]
    }
    return [expr {$invert eq "I" ? !$result : $result}]
  }
  error "eco_c1: cannot evaluate a $master"
}

# Evaluate a net from the values of the nets where its cone stops
proc net_value {net leaves} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    error "eco_c1: net $name has no driver and no value"
  }
  set values [dict create]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $leaves]
    }
  }
  return [gate_value [[$source getMaster] getName] $values]
}

# Nets where a register's input cone stops: register outputs, reset copies
# and the nets named
proc cone_leaves {net stops} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $leaves $net] >= 0} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || [$net getName] in $stops || [string match SDFH* [[$source getMaster] getName]]} {
      lappend leaves $net
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    if {[llength $leaves] > 12} {
      error "eco_c1: the cone of [$net getName] grows past 12 inputs"
    }
  }
  return $leaves
}

# Copies of the core reset
# Repair buffered core_reset, so every copy behind its buffers counts.
set resets [list [rtl_net core_reset]]
for {set index 0} {$index < [llength $resets]} {incr index} {
  foreach iterm [loads [lindex $resets $index]] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend resets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set reset_names [lmap net $resets {$net getName}]
proc nearest_reset {point} {
  set best [lindex $::resets 0]
  foreach net $::resets {
    if {[distance [driver $net] $point] < [distance [driver $best] $point]} {
      set best $net
    }
  }
  return $best
}

# Evaluate a lane net for a value in value_q
# The leaves are value_q's QN nets; a cone that reaches any other
# register fails.
proc lane_value {lane net value} {
  if {![info exists ::value_leaves($lane)]} {
    set ::value_leaves($lane) {}
    for {set bit 0} {$bit < 40} {incr bit} {
      set register [rtl_register "u_tp_requant.u_lane$lane.value_q\[$bit\]"]
      lappend ::value_leaves($lane) [[[$register findITerm QN] getNet] getName]
    }
  }
  set leaves [dict create]
  foreach name $::value_leaves($lane) bit [lsearch -all [lrepeat 40 x] x] {
    dict set leaves $name [expr {!(($value >> $bit) & 1)}]
  }
  return [net_value $net $leaves]
}

# Values of value_q that tell the clamp's nets apart, with clamp_high,
# clamp_low and C0's bit 0 for each
set probes {
  {300 1 0 1} {127 0 0 1} {126 0 0 0} {5 0 0 1} {0 0 0 0} {-1 0 0 1} {-127 0 0 1}
  {-128 0 0 1} {-129 0 1 1} {-200 0 1 1} {-1000000 0 1 1} {1000000 1 0 1}
}
proc matches {lane net column} {
  foreach probe $::probes {
    lassign $probe value high low bit0
    if {[catch {lane_value $lane $net [expr {$value & 0xffffffffff}]} result] || $result != [lindex $probe $column]} {
      return 0
    }
  }
  return 1
}

# Find each lane's nets
# clamp_high keeps its name. Repair renamed clamp_low in some lanes, so it
# is found by its function among the nets that the clamp mux of bits 1 to
# 6 shares. C0's own bit 0 (B0's clamp), which drives the byte registers'
# bit 0 and nothing else, is checked by its function too.
set lanes {0 1 2 3}
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set high($lane) [rtl_net $prefix.clamp_high]
  set shared [dict create]
  for {set bit 1} {$bit < 7} {incr bit} {
    set source [driver [rtl_net "$prefix.clamped\[$bit\]"]]
    set sources [list $source]
    if {[string match INVx* [[$source getMaster] getName]]} {
      lappend sources [driver [[$source findITerm A] getNet]]
    }
    foreach gate_inst $sources {
      foreach iterm [$gate_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict incr shared [[$iterm getNet] getName]
        }
      }
    }
  }
  set low($lane) {}
  foreach name [lsort [dict keys $shared]] {
    if {[dict get $shared $name] >= 4 && [matches $lane [$block findNet $name] 2]} {
      set low($lane) [$block findNet $name]
    }
  }
  if {$low($lane) eq {}} {
    error "eco_c1: no net of lane $lane's clamp mux acts as clamp_low"
  }
  if {![matches $lane $high($lane) 1]} {
    error "eco_c1: [$high($lane) getName] does not act as clamp_high"
  }
  set bit0($lane) [rtl_net "$prefix.symmetric\[0\]"]
  if {![matches $lane $bit0($lane) 3]} {
    error "eco_c1: [$bit0($lane) getName] does not act as C0's bit 0"
  }
  set value0_n($lane) [[[rtl_register "$prefix.value_q\[0\]"] findITerm QN] getNet]
  set byte_loads($lane) [loads $bit0($lane)]
  foreach iterm $byte_loads($lane) {
    if {[[$iterm getMTerm] getName] ne "D" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      error "eco_c1: lane $lane bit 0 drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a byte register"
    }
  }
  set anchor($lane) [centroid [concat [driver $bit0($lane)] [lmap iterm $byte_loads($lane) {$iterm getInst}]]]
  puts "eco_c1: lane $lane clamp_low [$low($lane) getName], bit 0 [$bit0($lane) getName] into [llength $byte_loads($lane)] byte registers"
}

# Find the running settings' enable
# Every running settings register takes its pending bit under the enable,
# so the enable is the net in most of their input cones. Its polarity
# follows from one register's cone: with the enable at its idle value and
# the reset low, the register keeps its state for every value of the
# other inputs.
set fields {mid_groups out_groups tile_frames layer_tiles sp_mult sp_shift tp_mult tp_shift keep_sp_weights keep_tp_weights}
set running_registers {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp "^u_sequencer\\.([join $fields |])(\\\[\[0-9\]+\\\])?\\$" $plain]} {
    lappend running_registers $inst
  }
}
if {[llength $running_registers] != 73} {
  error "eco_c1: [llength $running_registers] running settings registers found, 73 expected"
}
set counts [dict create]
foreach register $running_registers {
  set seen {}
  set level [list [[$register findITerm D] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $level {
      set source [driver $net]
      if {$source eq "NULL" || [string match SDFH* [[$source getMaster] getName]]} {
        continue
      }
      foreach iterm [$source getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getName] ni $reset_names && $input ni $seen} {
          lappend seen $input
          lappend next $input
        }
      }
    }
    set level $next
  }
  foreach net $seen {
    dict incr counts [$net getName]
  }
}
set select {}
set select_count 0
foreach name [lsort [dict keys $counts]] {
  if {[dict get $counts $name] > $select_count} {
    set select $name
    set select_count [dict get $counts $name]
  }
}
if {$select_count < 60} {
  error "eco_c1: no net in the input cones of most running settings registers (best $select, $select_count of 73)"
}
set select [$block findNet $select]
set source [driver $select]
if {[string match INVx* [[$source getMaster] getName]]} {
  set other [[$source findITerm A] getNet]
} else {
  set other {}
  foreach iterm [loads $select] {
    if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} {
      set other [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  if {$other eq {}} {
    error "eco_c1: the running settings' enable [$select getName] has no inverted copy"
  }
}

# Tell the enable's polarity from the keep_tp_weights register
set sample [rtl_register u_sequencer.keep_tp_weights]
set sample_state_n [[$sample findITerm QN] getNet]
set stops [concat $reset_names [list [$select getName] [$other getName]]]
set free_leaves {}
foreach net [cone_leaves [[$sample findITerm D] getNet] $stops] {
  if {[$net getName] ni $stops} {
    lappend free_leaves $net
  }
}
if {[llength $free_leaves] > 10} {
  error "eco_c1: [llength $free_leaves] free inputs in the cone of [$sample getName]"
}
foreach value {0 1} {
  set holds($value) 1
  for {set pattern 0} {$pattern < (1 << [llength $free_leaves])} {incr pattern} {
    set values [dict create [$select getName] $value [$other getName] [expr {!$value}]]
    foreach name $reset_names {
      dict set values $name 0
    }
    foreach net $free_leaves bit [lrange [split [format %016b $pattern] {}] end-[expr {[llength $free_leaves] - 1}] end] {
      dict set values [$net getName] $bit
    }
    set next [net_value [[$sample findITerm D] getNet] $values]
    if {$next != ![dict get $values [$sample_state_n getName]]} {
      set holds($value) 0
    }
  }
}
if {$holds(0) == $holds(1)} {
  error "eco_c1: cannot tell the polarity of [$select getName] from [$sample getName]"
}
if {$holds(0)} {
  set apply $select
  set apply_n $other
} else {
  set apply $other
  set apply_n $select
}
puts "eco_c1: running settings enable [$apply getName], inverted [$apply_n getName], in the cones of $select_count of 73 registers"

# Report the old paths on placement estimates before the change
set c1_nets [dict create \
  accept [[gated_enable [rtl_register "u_ring.held_settings\[0\]"]] getName] \
  take [[gated_enable [rtl_register "u_settings.pending_settings\[0\]"]] getName] \
  apply [$apply getName]]
foreach lane $lanes {
  dict set c1_nets low$lane [$low($lane) getName]
}
estimate_parasitics -placement
set c1_built 0
source flow/cieza_ce/eco_c1_paths.tcl

# Name a spare flop's output after its register
# SDFHx1 has only QN, so each copy's output net is its register inverted
# and takes the register's name with _n. The net keeps its scan load.
proc name_output {flop name} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [bus_name $name]]
    attach [$flop findITerm QN] $net
  } else {
    touch $net
    $net rename [bus_name $name]
  }
  return $net
}

# Held copy on ring_clk: update_accept ? segment[73] : held
set segment_top [rtl_register "u_ring.segment\[73\]"]
set held [take_spare held SDFH [center $segment_top] "held copy" ring_clk]
set at_held [center $held]
set held_n [name_output $held {u_ring.held_settings_n[73]}]
set accept [gated_enable [rtl_register "u_ring.held_settings\[0\]"]]
set accept_n [inverted held $accept $at_held u_ring.update_accept_n "update accepted, inverted"]
set held_mix [gate held AO22x $at_held [list $accept [[$segment_top findITerm QN] getNet] $accept_n $held_n] u_ring.clamp_full_next_n "held copy next state, inverted"]
set held_next [gate held INVx $at_held [list $held_mix] u_ring.clamp_full_next "held copy next state"]
attach [$held findITerm D] $held_next

# Pending copy: take ? held : pending
# The copy sits by the driver of take, which also enables the pending
# settings' clock gate, so that its new loads add little wire there.
set take [gated_enable [rtl_register "u_settings.pending_settings\[0\]"]]
set pending [take_spare pending SDFH [center [driver $take]] "pending copy" clk]
set at_pending [center $pending]
set pending_n [name_output $pending {u_settings.pending_settings_n[73]}]
set take_n [inverted pending $take $at_pending u_settings.take_n "take inverted"]
set pending_mix [gate pending AO22x $at_pending [list $take $held_n $take_n $pending_n] u_settings.clamp_full_next_n "pending copy next state, inverted"]
set pending_next [gate pending INVx $at_pending [list $pending_mix] u_settings.clamp_full_next "pending copy next state"]
attach [$pending findITerm D] $pending_next

# Running copy: ~reset & (apply ? pending : running)
# The copy sits by the driver of apply, as the pending copy by take's. The
# lanes take it inverted, as the flop gives it; it is static while a
# layer runs, but is timed as any register.
set running [take_spare running SDFH [center [driver $apply]] "running copy" clk]
set at_running [center $running]
set running_n [name_output $running {u_sequencer.settings_q_n[73]}]
set running_mix [gate running AO22x $at_running [list $apply $pending_n $apply_n $running_n] u_sequencer.clamp_full_next_n "running copy next state, inverted"]
set reset [nearest_reset $at_running]
set running_next [gate running NOR2x $at_running [list $reset $running_mix] u_sequencer.clamp_full_next "running copy next state out of reset"]
attach [$running findITerm D] $running_next

# Drive the lanes through a buffer halfway to them
# The flop alone drove the wire to the four lanes with a slew of 0.38 ns
# at SS, over the 0.32 ns limit, in the first C1 sign-off run.
lassign $at_running running_x running_y
lassign [centroid [lmap lane $lanes {driver $bit0($lane)}]] lanes_x lanes_y
set halfway [list [expr {($running_x + $lanes_x) / 2}] [expr {($running_y + $lanes_y) / 2}]]
set running_lanes [gate running BUFx $halfway [list $running_n] u_sequencer.settings_q_n_lanes "running copy to the lanes"]

# Lane select in front of bit 0 of the byte registers
# A0's bit 0 is clamp_high | (value_q[0] & ~clamp_low), which implies C0's
# bit 0, so the select is ~(~(C0's bit 0 & ~full) & ~A0's bit 0). It is
# built from NAND2 and NOR2, of which every spare cluster has two, so the
# gates sit close to the lane, and clamp_high and clamp_low, which also
# feed the flag, take one gate input each, at the spares nearest to
# clamp_high's driver.
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set at_clamp [center [driver $high($lane)]]
  set kept_low [gate lanes NOR2x $at_clamp [list $value0_n($lane) $low($lane)] $prefix.value_0_in_range "lane $lane value bit 0, not clamped low"]
  set full_0_n [gate lanes NOR2x $at_clamp [list $high($lane) $kept_low] $prefix.full_0_n "lane $lane A0's bit 0, inverted"]
  set kept_0_n [gate lanes NAND2x $anchor($lane) [list $bit0($lane) $running_lanes] $prefix.symmetric_0_n "lane $lane C0's bit 0 unless full, inverted"]
  set result_0($lane) [gate lanes NAND2x $anchor($lane) [list $kept_0_n $full_0_n] $prefix.result_0 "lane $lane bit 0 select"]
  foreach iterm $byte_loads($lane) {
    attach $iterm $result_0($lane)
  }
}

# Report the spares of each part
set gate_limit 30
set total 0
foreach part {held pending running lanes} {
  set gates 0
  set flops 0
  foreach entry $used {
    lassign $entry entry_part role name master gap
    if {$entry_part ne $part} {
      continue
    }
    if {[string match SDFH* $master]} {
      incr flops
    } else {
      incr gates
    }
    puts [format "eco_c1: %-8s %-18s %-22s %5.1f um  %s" $part $name $master $gap $role]
  }
  puts "eco_c1: $part uses $gates gates and $flops flops"
  incr total $gates
}
puts "eco_c1: $total gates in all, under $gate_limit allowed"
if {$total >= $gate_limit} {
  error "eco_c1: the change needs $total gates, fewer than $gate_limit allowed"
}
puts "eco_c1: [dict size $touched] nets touched"

# Keep C0's vias that leave their pin, and unroute the touched nets
unroute_touched $eco_dir

# Report the paths through the change on placement estimates
read_sdc constraints/cieza_ce_c1_crossing.sdc
estimate_parasitics -placement
set c1_built 1
source flow/cieza_ce/eco_c1_paths.tcl

write_patched $eco_dir
