# Global router capacity over the tiles
# The global router counts a layer as a transition layer when its default via is wider than 0.8 of
# its track pitch, and halves that layer's capacity over every macro obstruction on the layer below,
# to leave the detailed router room for wide vias. M6 is such a layer (the V5 via's M6 shape is
# 0.054 um on a 0.064 um pitch), and the tile's abstract obstructs all of M5, so over each of the
# eight tiles 5 of the 9 M6 tracks in every gcell were taken. On run p12's clock-stage database M6
# had 1,519,466 track-gcells with the rule and 2,300,666 without. No via lands on M5 over a tile, so
# the rule keeps room for nothing there, and the buses that cross the tiles overflowed M6 (GRT-0116).
# The tiles therefore stand as plain cells while the router sets up its grid, which applies their
# obstructions on M1 to M5 as they are, and are blocks again for every later step. The grid and its
# capacities last for the session, so incremental routing after this call keeps them.
proc global_route_over_tiles {args} {
  set master [[ord::get_db] findMaster fbc_tile]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    error "global_route_over_tiles: no fbc_tile block in the design"
  }
  $master setType CORE
  set status [catch {uplevel 1 [list global_route {*}$args]} result options]
  $master setType BLOCK
  return -options $options $result
}
