# Clock tree report by branch

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl

# Check the stage and drop an earlier report
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
if {$stage ni {cts grt route vt_swap final}} {
  error "clock_branches: unknown stage $stage (cts, grt, route, vt_swap or final)"
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/$stage/clock_branches.rpt"}]
file delete $report_file
set database $build_dir/$stage/$top.odb
if {![file exists $database]} {
  error "clock_branches: no database $database"
}

# Load the stage with its tree
puts "clock_branches: loading $database ($stepping, grade $grade)"
set ::clock_tree_built 1
load_design $stage func
set_wire_rc -clock -layers {M4 M5}
set block [ord::get_db_block]

# Take parasitics from the stage's own wires
# A routed stage reads an extraction that is no older than the database it
# was extracted from. The threshold swap keeps every pin and wire of the
# route, as its own stage does, and the hand-off SPEF is extracted from
# the final database.
set warning {}
switch $stage {
  cts {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  grt {
    # Estimate from the routes that the stage keeps in its database. Its
    # guide file read back gives no parasitics (GRT-0008), and arrivals
    # then fall to nearly those of bare pins.
    set routed 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]] > 0} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "clock_branches: the grt database holds no global route"
    }
    estimate_parasitics -global_routing
    set parasitics "global routing estimate from the routes of $routed nets in the database"
  }
  default {
    set extractions [list $build_dir/$stage/$top.spef $database]
    if {$stage eq "vt_swap"} {
      lappend extractions $build_dir/route/$top.spef $build_dir/route/$top.odb
    }
    if {$stage eq "final"} {
      lappend extractions $build_dir/views/$top.spef $database
    }
    set spef {}
    foreach {file source} $extractions {
      if {[file exists $file] && [file exists $source] && [file mtime $file] >= [file mtime $source]} {
        set spef $file
        break
      }
    }
    if {$spef ne {}} {
      foreach corner {slow fast} {
        read_spef -corner $corner $spef
      }
      set parasitics "extracted, $spef at both corners"
    } else {
      puts "clock_branches: WARNING no current extraction of the $stage database, placement estimate used"
      estimate_parasitics -placement
      set parasitics "placement estimate"
      set warning [list "no current extraction of this routed stage was found, so its routed wires are not timed" \
        "and every figure below is an estimate. Looked for:" {*}[dict keys $extractions]]
    }
  }
}
puts "clock_branches: parasitics: $parasitics"

# Walk a clock net down to its sinks
# Every sink gets its nearest gate, its count of inverters and the longest
# run of buffers in series above it. A buffer joins a run when its input
# net has no other load, as in a delay chain.
proc walk {net gate inversions run first longest} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "clock_branches: the clock net [$net getName] drives $name, not a gate's clock pin"
      }
      set depth [expr {[dict get $::gates $gate depth] + 1}]
      dict set ::gates $inst [dict create name [$inst getName] parent $gate depth $depth \
        key "[dict get $::gates $gate key] [$inst getName]" clock_pin $name longest $longest]
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        walk $output $inst $inversions 0 {} $longest
      }
    } elseif {[dict exists $::sink_pins $iterm]} {
      dict set ::sinks $iterm [list $gate $inversions $longest]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        incr ::dummy_loads
        continue
      }
      incr ::tree_cells
      if {$loads == 1} {
        set length [expr {$run + 1}]
        set start [expr {$run == 0 ? $inst : $first}]
      } else {
        set length 0
        set start {}
      }
      set best $longest
      if {$length > [lindex $longest 0]} {
        set best [list $length $start $inst]
      }
      walk $output $gate [expr {$inversions + [regexp {INV} $master]}] $length $start $best
    } else {
      error "clock_branches: $name ($master) on the clock net [$net getName] is neither a buffer, a clock gate nor a register clock pin"
    }
  }
}

# Find the smallest, mean and largest value of a list
proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Format a time in ps
proc ps {value {sign {}}} {
  if {$value eq {}} {
    return "-"
  }
  format "%${sign}.1f" $value
}

# Write one row of a table with fixed columns
proc table_row {channel format args} {
  puts $channel [string trimright [format $format {*}$args]]
}

# Trace a clock and time its sinks
# A sink's late rising arrival is the slow corner's and its early rising
# arrival the fast corner's.
proc trace_clock {clock} {
  set port [$::block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_branches: no $clock net"
  }
  if {![[get_clocks $clock] is_propagated]} {
    error "clock_branches: $clock is an ideal clock"
  }
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "clock_branches: $clock clocks no register"
  }
  set ::sink_pins [dict create]
  foreach pin $pins {
    dict set ::sink_pins [sta::sta_to_db_pin $pin] $pin
  }

  puts "clock_branches: tracing $clock from its port to [llength $pins] sinks"
  set ::gates [dict create ungated [dict create name ungated parent {} depth 0 key {} clock_pin {} longest {0 {} {}}]]
  set ::sinks [dict create]
  set ::dummy_loads 0
  set ::tree_cells 0
  walk [$port getNet] ungated 0 0 {} {0 {} {}}
  if {$::tree_cells == 0} {
    error "clock_branches: $clock reaches its [llength $pins] sinks through no buffer, so the database has no clock tree"
  }
  set lost {}
  dict for {iterm pin} $::sink_pins {
    if {![dict exists $::sinks $iterm]} {
      lappend lost [get_full_name $pin]
    }
  }
  if {[llength $lost] > 0} {
    error "clock_branches: [llength $lost] sinks of $clock cannot be traced from its port, such as [lrange $lost 0 4]"
  }
  puts "clock_branches: $clock has [expr {[dict size $::gates] - 1}] gates, $::tree_cells buffers and inverters\
    and $::dummy_loads dummy loads"

  # Time every sink
  set ::arrivals [dict create]
  set ::chains [dict create]
  dict for {gate data} $::gates {
    dict set ::arrivals $gate {}
    dict set ::chains $gate [dict get $data longest]
  }
  set ::memories {}
  dict for {iterm sink} $::sinks {
    lassign $sink gate inversions longest
    set pin [dict get $::sink_pins $iterm]
    set name [get_full_name $pin]
    if {$inversions % 2} {
      error "clock_branches: $name sits below an odd number of inverters ($inversions), so its rising edge is the clock's falling one"
    }
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {![string is double -strict $slow] || ![string is double -strict $fast]
        || abs($slow) > 1e6 || abs($fast) > 1e6} {
      error "clock_branches: no clock arrival at $name"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::memories [list [get_full_name [get_cells -of_objects $pin]] $gate $slow $fast $longest]
      continue
    }
    dict lappend ::arrivals $gate [list $slow $fast]
    if {[lindex $longest 0] > [lindex [dict get $::chains $gate] 0]} {
      dict set ::chains $gate $longest
    }
  }
  set ::memories [lsort -index 0 $::memories]
}

# Write the branch table of a clock and return its register figures
# Gates follow the tree, each below its parent.
proc write_branches {channel clock} {
  set ungated [dict get $::arrivals ungated]
  if {[llength $ungated] == 0} {
    error "clock_branches: the branch table of $clock has no ungated register to measure the branches from"
  }
  lassign [spread [lsearch -all -inline -index 0 -subindices $ungated *]] - ungated_mean -

  set format "%-56s %5s %6s %9s %8s %8s %8s %8s %8s %12s %6s  %s"
  table_row $channel $format branch depth sinks "gate CLK" min mean max spread offset "fast spread" chain parent
  table_row $channel $format {} {} {} (ps) (ps) (ps) (ps) (ps) (ps) (ps) {} {}
  set order {}
  dict for {gate data} $::gates {
    lappend order [list [dict get $data key] $gate]
  }
  set all_slow {}
  set all_fast {}
  set worst_offset {}
  set worst_branch {}
  set longest {0 {} {}}
  set longest_branch {}
  foreach entry [lsort -index 0 $order] {
    set gate [lindex $entry 1]
    set data [dict get $::gates $gate]
    set name [string map {\\ {}} [dict get $data name]]
    set arrivals [dict get $::arrivals $gate]
    set chain [dict get $::chains $gate]
    set gate_arrival {}
    set parent -
    if {$gate ne "ungated"} {
      set gate_arrival [get_property [get_pins [dict get $data clock_pin]] arrival_max_rise]
      set parent [string map {\\ {}} [dict get [dict get $::gates [dict get $data parent]] name]]
    }
    set figures [list - - - - - -]
    if {[llength $arrivals] > 0} {
      set slow [lsearch -all -inline -index 0 -subindices $arrivals *]
      set fast [lsearch -all -inline -index 1 -subindices $arrivals *]
      lassign [spread $slow] low mean high
      lassign [spread $fast] fast_low - fast_high
      set offset [expr {$mean - $ungated_mean}]
      set figures [list [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] [ps $offset +] \
        [ps [expr {$fast_high - $fast_low}]]]
      lappend all_slow {*}$slow
      lappend all_fast {*}$fast
      if {$gate ne "ungated" && ($worst_offset eq {} || abs($offset) > abs($worst_offset))} {
        set worst_offset $offset
        set worst_branch $name
      }
      if {[lindex $chain 0] > [lindex $longest 0]} {
        set longest $chain
        set longest_branch $name
      }
    }
    table_row $channel $format $name [dict get $data depth] [llength $arrivals] [ps $gate_arrival] {*}$figures \
      [lindex $chain 0] $parent
  }
  lassign [spread $all_slow] low mean high
  lassign [spread $all_fast] fast_low fast_mean fast_high
  dict create count [llength $all_slow] mean $mean skew [expr {$high - $low}] fast_mean $fast_mean \
    fast_skew [expr {$fast_high - $fast_low}] ungated_mean $ungated_mean worst_offset $worst_offset \
    worst_branch $worst_branch longest $longest longest_branch $longest_branch
}

# Write one line of a summary table
proc summary_line {channel label slow {fast -} {note {}}} {
  table_row $channel "%-36s %12s %12s  %s" $label $slow $fast $note
}

# Describe the longest buffer chain of a clock
# The chain is followed from its last buffer up to its first, and its
# delay is the late arrival across it.
proc chain_note {figures} {
  lassign [dict get $figures longest] length first last
  if {$length == 0} {
    return "none"
  }
  set masters [dict create]
  set inst $last
  while {1} {
    dict incr masters [regsub {_ASAP7_.*} [[$inst getMaster] getName] {}]
    if {$inst eq $first} {
      break
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  set cells {}
  dict for {master count} $masters {
    lappend cells "$count $master"
  }
  set delay [expr {[get_property [get_pins "[$last getName]/Y"] arrival_max_rise]
    - [get_property [get_pins "[$first getName]/A"] arrival_max_rise]}]
  return "in [dict get $figures longest_branch] ([join $cells {, }]), [ps $delay] ps late,\
    [string map {\\ {}} [$first getName]] to [string map {\\ {}} [$last getName]]"
}

# Trace the core clock
trace_clock clk
set period [get_property [get_clocks clk] period]
set memories $::memories
if {[llength $memories] == 0} {
  error "clock_branches: no memory clock pin found on clk"
}

# Write the header
# The report takes its name only once it is complete, so that a failed
# run leaves none that reads as finished.
file mkdir [file dirname $report_file]
set report [open $report_file.new w]
puts $report "Clock tree by branch: $top after $stage"
puts $report "Generated by scripts/clock_branches.tcl, do not edit."
puts $report ""
puts $report "database    $database"
puts $report "stepping    $stepping, grade $grade (clk period [ps $period] ps)"
puts $report "parasitics  $parasitics"
if {[llength $warning] > 0} {
  puts $report "warning     [join $warning "\n            "]"
}
puts $report "arrivals    rising edge, late at the slow corner (arrival_max_rise), and early at the fast corner"
puts $report "            (arrival_min_rise) in the columns named fast"
puts $report "offset      branch mean less the ungated registers' mean"
puts $report "lead        registers' mean less the memory's arrival, at the same corner"
puts $report "chain       longest run of buffers in series from the port to the branch's sinks, counting each"
puts $report "            buffer whose input net has no other load"
puts $report ""

# Write the core clock's branches
puts "clock_branches: writing $report_file"
puts $report "Clock clk"
puts $report ""
set core [write_branches $report clk]
puts $report ""

# Write the memories
set format "%-34s %-32s %5s %8s %8s %8s %13s %10s %6s"
table_row $report $format memory gate depth arrival offset lead "fast arrival" "fast lead" chain
table_row $report $format {} {} {} (ps) (ps) (ps) (ps) (ps) {}
set leads {}
set fast_leads {}
foreach memory $memories {
  lassign $memory name gate slow fast longest
  set lead [expr {[dict get $core mean] - $slow}]
  set fast_lead [expr {[dict get $core fast_mean] - $fast}]
  lappend leads $lead
  lappend fast_leads $fast_lead
  table_row $report $format $name [string map {\\ {}} [dict get [dict get $::gates $gate] name]] \
    [dict get [dict get $::gates $gate] depth] [ps $slow] [ps [expr {$slow - [dict get $core ungated_mean]}] +] \
    [ps $lead] [ps $fast] [ps $fast_lead] [lindex $longest 0]
}
puts $report ""

# Write the core clock's summary
lassign [spread $leads] lead_low - lead_high
lassign [spread $fast_leads] fast_lead_low - fast_lead_high
summary_line $report "clk summary" "slow late" "fast early"
summary_line $report "registers" [dict get $core count] [dict get $core count]
summary_line $report "register mean (ps)" [ps [dict get $core mean]] [ps [dict get $core fast_mean]]
summary_line $report "ungated register mean (ps)" [ps [dict get $core ungated_mean]]
summary_line $report "worst gated branch offset (ps)" [ps [dict get $core worst_offset] +] - [dict get $core worst_branch]
summary_line $report "register skew, memories apart (ps)" [ps [dict get $core skew]] [ps [dict get $core fast_skew]]
summary_line $report "least memory lead (ps)" [ps $lead_low] [ps $fast_lead_low]
summary_line $report "most memory lead (ps)" [ps $lead_high] [ps $fast_lead_high]
summary_line $report "longest buffer chain" [lindex [dict get $core longest] 0] - [chain_note $core]
puts $report ""
puts "clock_branches: clk mean [ps [dict get $core mean]] ps, skew [ps [dict get $core skew]] ps,\
  worst branch offset [ps [dict get $core worst_offset] +] ps, memory lead [ps $lead_low] to [ps $lead_high] ps"

# Write the ring clock
trace_clock ring_clk
puts $report "Clock ring_clk"
puts $report ""
set ring [write_branches $report ring_clk]
puts $report ""
summary_line $report "ring_clk summary" "slow late" "fast early"
summary_line $report "registers" [dict get $ring count] [dict get $ring count]
summary_line $report "register mean (ps)" [ps [dict get $ring mean]] [ps [dict get $ring fast_mean]]
summary_line $report "worst gated branch offset (ps)" [ps [dict get $ring worst_offset] +] - [dict get $ring worst_branch]
summary_line $report "register skew (ps)" [ps [dict get $ring skew]] [ps [dict get $ring fast_skew]]
summary_line $report "longest buffer chain" [lindex [dict get $ring longest] 0] - [chain_note $ring]
close $report
file rename -force $report_file.new $report_file
puts "clock_branches: ring_clk mean [ps [dict get $ring mean]] ps, skew [ps [dict get $ring skew]] ps"
puts "clock_branches: wrote $report_file"
