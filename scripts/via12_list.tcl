# List every VIA12 of every signal wire as "net x y", for scripts/frozen_except
read_db $::env(VIA_DB)
set block [ord::get_db_block]
set out [open $::env(VIA_OUT) w]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[$shape getTechVia] getName] eq "VIA12"} {
        puts $out "$name [$shape getViaXY]"
      }
    }
  }
}
close $out
