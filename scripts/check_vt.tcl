# SLVT share check

source flow/cieza_ce/setup.tcl
set placed_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/place/$top.odb"}]
if {![file exists $placed_db]} {
  puts "check_vt: FAIL no database $placed_db"
  exit 1
}
read_db $placed_db
puts "check_vt: $placed_db"

# Count logic cells by flavor, leaving out taps and fill
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    puts "check_vt: FAIL [$inst getName] is a [$master getName], of no known flavor"
    exit 1
  }
  dict incr counts $flavor
  incr total
}
if {$total == 0} {
  puts "check_vt: FAIL no logic cells"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, at most %.0f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
if {$share > $slvt_max_share} {
  puts "check_vt: FAIL"
  exit 1
}
puts "check_vt: PASS"
