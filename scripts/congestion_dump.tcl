# Writes the global router's capacity and usage of every gcell on Metal2 to Metal5 of a database that holds global
# routes, for scripts/congestion_map.py.
# Usage: CONGESTION_DB=db CONGESTION_CSV=file openroad -no_init -exit scripts/congestion_dump.tcl
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 920 "no gcell grid in $::env(CONGESTION_DB)"
}
set tech [[ord::get_db] getTech]
set xs [$grid getGridX]
set ys [$grid getGridY]
set core [$block getCoreArea]
set out [open $::env(CONGESTION_CSV) w]
puts $out "# core [$core xMin] [$core yMin] [$core xMax] [$core yMax] dbu [$block getDbUnitsPerMicron]"
puts $out "layer,x_index,y_index,x,y,capacity,usage"
set total 0
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set total [expr {$total + $usage}]
      puts $out "$name,$i,$j,[lindex $xs $i],[lindex $ys $j],$capacity,$usage"
    }
  }
}
close $out
if {$total == 0} {
  utl::error FLW 921 "the gcell grid of $::env(CONGESTION_DB) holds no usage"
}
puts "congestion_dump: [llength $xs] x [llength $ys] gcells, usage $total"
