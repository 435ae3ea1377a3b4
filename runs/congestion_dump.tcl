# Capacity and demand of every gcell of a database written after global route, for congestion_map.py
read_db $::env(ODB)
set grid [[ord::get_db_block] getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set out [open $::env(OUT) w]
puts $out "layer,ix,iy,x,y,capacity,usage"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  for {set i 0} {$i < [llength $columns]} {incr i} {
    for {set j 0} {$j < [llength $rows]} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$usage > 0 || $capacity == 0} {
        puts $out "$name,$i,$j,[lindex $columns $i],[lindex $rows $j],$capacity,$usage"
      }
    }
  }
}
close $out
