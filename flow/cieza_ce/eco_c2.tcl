# Cieza-CE C2 respin

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design final
read_sdc constraints/cieza_ce_c1_crossing.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Take the fillers out, as before C0's detailed route
remove_fillers

# Spare-cell procedures, the free spares and their crowding
set eco_name eco_c2
source flow/cieza_ce/eco_spares.tcl

# Follow a net back through buffers to the cell that makes it
proc source_cell {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set cell [driver $net]
    if {$cell eq "NULL" || ![string match BUFx* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  error "eco_c2: more than 10 buffers ahead of [$net getName]"
}

# Input nets of a cell by pin name
proc input_nets {cell} {
  set nets [dict create]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Report the worst paths into both registers on placement estimates
proc report_registers {when} {
  estimate_parasitics -placement
  foreach register {u_settings.ack u_ring.request} {
    set pin [get_pins -of_objects [get_cells [string map {\\ {}} [[rtl_register $register] getName]]] -filter "name == D"]
    foreach {delay corner} {max slow min fast} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0]
      puts [format "eco_c2 paths: %-7s %-15s %-5s %-4s %7.1f ps from %s" $when $register \
        [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
report_registers before

# Core side: hold the acknowledge high in reset
# The acknowledge's next state outside reset is C1's, which is 0 in reset,
# so the new one is core_reset | C1's. An AO22 builds it with the reset
# copy that C1's cone already reads on both inputs of one pair and C1's
# next state on both of the other.
set ack [rtl_register u_settings.ack]
set at_ack [center $ack]
set ack_next [[$ack findITerm D] getNet]
set reset_stage [rtl_register u_core_reset_sync.second_stage]
set reset_copy {}
set pending [list $ack_next]
set seen {}
while {[llength $pending] > 0 && $reset_copy eq {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $seen} {
    continue
  }
  lappend seen $net
  if {[source_cell $net] eq $reset_stage} {
    set reset_copy $net
    break
  }
  set cell [driver $net]
  if {$cell ne "NULL" && ![string match SDFH* [[$cell getMaster] getName]]} {
    lappend pending {*}[dict values [input_nets $cell]]
  }
}
if {$reset_copy eq {}} {
  error "eco_c2: no copy of core_reset in the cone of [$ack_next getName]"
}
puts "eco_c2: acknowledge [$ack getName], next state [$ack_next getName], reset copy [$reset_copy getName]"
set ack_mix [gate core AO22x $at_ack [list $reset_copy $reset_copy $ack_next $ack_next] u_settings.ack_next "acknowledge next state, high in reset"]
attach [$ack findITerm D] $ack_mix

# Ring side: keep the request through a ring reset
# C1's next state is update_accept | request & ~ack_sync & ~ring_reset,
# whose last product comes from an AND2 of ack_sync's inverted output and
# the inverted ring reset. The AND2's reset input moves to a constant 1,
# the output of a spare inverter whose input stays on its tie net. Moving
# the AO21's input to ack_sync's output instead rerouted that net, whose
# new pin access broke a corner spacing rule against the request flop's
# held wire at every attempt.
set request [rtl_register u_ring.request]
set ack_sync_n [[[rtl_register u_ring.ack_sync] findITerm QN] getNet]
set ring_stage [rtl_register u_ring.u_ring_reset_sync.second_stage]
set request_cell [source_cell [[$request findITerm D] getNet]]
set gated {}
dict for {pin net} [input_nets $request_cell] {
  set cell [driver $net]
  if {$cell eq "NULL" || ![string match AND2x* [[$cell getMaster] getName]]} {
    continue
  }
  set inputs [input_nets $cell]
  if {[llength [dict keys $inputs]] != 2 || $ack_sync_n ni [dict values $inputs]} {
    continue
  }
  dict for {and_pin other} $inputs {
    set other_cell [source_cell $other]
    if {$other ne $ack_sync_n && $other_cell ne "NULL" && [string match INVx* [[$other_cell getMaster] getName]]
        && [source_cell [[$other_cell findITerm A] getNet]] eq $ring_stage} {
      set gated [list $cell $and_pin $other]
    }
  }
}
if {$gated eq {}} {
  error "eco_c2: no input of [$request_cell getName] is ack_sync's output gated by the ring reset"
}
lassign $gated and_cell and_pin reset_net
set high_inv [take_spare ring INVx [center $and_cell] "constant 1 for the request's reset input"]
set high [odb::dbNet_create $block u_ring.request_reset_off]
attach [$high_inv findITerm Y] $high
attach [$and_cell findITerm $and_pin] $high
puts "eco_c2: request [$request getName], [$and_cell getName]/$and_pin moved from [$reset_net getName] to [$high getName], driven by [$high_inv getName] from its tie net"

report_registers after

# Report the spares used
set gate_limit 30
foreach entry $used {
  lassign $entry part role name master gap
  puts [format "eco_c2: %-5s %-18s %-22s %5.1f um  %s" $part $name $master $gap $role]
}
puts "eco_c2: [llength $used] gates from spares, under $gate_limit allowed"
if {[llength $used] >= $gate_limit} {
  error "eco_c2: the change needs [llength $used] gates, fewer than $gate_limit allowed"
}
puts "eco_c2: [dict size $touched] nets touched"

# Keep C1's vias that leave their pin, and unroute the touched nets
unroute_touched $eco_dir

write_patched $eco_dir
