# Hold buffer census

set database $::env(HOLD_DATABASE)
read_db $database
set block [ord::get_db_block]
puts "hold_buffers: read $database"

# Find the register and memory pins that a buffer feeds
# The walk passes through buffers and logic, and stops at sequential cells
# and memories.
proc endpoints {inst} {
  set found {}
  set queue [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 2000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        lappend found $iterm
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Classify each hold buffer by the pins it delays
set buffers 0
set kinds [dict create scan 0 functional 0 mixed 0 none 0]
set units [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set scan 0
  set functional 0
  foreach iterm [endpoints $inst] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [expr {$pin eq "SI" ? "scan" : "functional"}]
    incr $kind
    set unit [lindex [split [$load getName] .] 0]
    if {[[$load getMaster] isBlock]} {
      set unit "$unit memory"
    }
    dict incr units "$unit $kind"
    set clock_pin [$load findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$load findITerm clk]
    }
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict incr leaves "[[$clock_pin getNet] getName] $kind"
    }
  }
  if {$scan && $functional} {
    dict incr kinds mixed
  } elseif {$scan} {
    dict incr kinds scan
  } elseif {$functional} {
    dict incr kinds functional
  } else {
    dict incr kinds none
  }
}
if {$buffers == 0} {
  puts "hold_buffers: FAIL no hold buffers found in $database"
  exit 1
}

# Report
puts [format "hold_buffers: %d hold buffers of %d instances" $buffers [llength [$block getInsts]]]
dict for {kind count} $kinds {
  puts [format "hold_buffers: %-10s %6d buffers" $kind $count]
}
puts "hold_buffers: delayed pins by unit"
foreach key [lsort [dict keys $units]] {
  puts [format "hold_buffers:   %-28s %6d" $key [dict get $units $key]]
}
puts "hold_buffers: the ten clock leaves with most delayed pins"
set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaves]
foreach {key count} [lrange $ranked 0 19] {
  puts [format "hold_buffers:   %-44s %6d" $key $count]
}
