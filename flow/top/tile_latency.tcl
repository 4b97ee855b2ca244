# MEASURED TILE LATENCY
# Sourced after flow/top/reports.tcl by the tile trim and the final stage.
# reports.tcl places a tile's registers at the middle of its view's earliest
# and latest clock-tree arcs behind the clk pin, and the stages from the
# tree to the third ECO balance the tiles by that. The tile's SDC counts its
# port budgets from the mean arrival at its registers instead, which lies
# later: here top_tile_latency gives that mean, as flow/tile/latency.tcl
# measured it on the routed tile (TOP_TILE_LATENCY_SLOW and _FAST, in ps).
proc top_tile_latency {} {
  set latency {}
  foreach corner {slow fast} {
    set path $::env(TOP_TILE_LATENCY_[string toupper $corner])
    set file [open $path]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} {
      error "tile_latency: $path holds no latency"
    }
    dict set latency $corner $value
  }
  return $latency
}
