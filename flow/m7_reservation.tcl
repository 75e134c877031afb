set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]

# RESERVED TRACKS
# Every M7 track whose index from the die's west edge is a multiple of three is left to the
# decoder's buses. Each gets a blockage one wire wide over the full height of the die, so the
# router keeps the usual spacing to it from the two tracks in between.
set reserved 0
set index 0
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 910 "Reserved $reserved of $index M7 tracks for the decoder's buses."
