# Routing keep-outs released once the router is done
if { [llength [info procs release_grid_keepouts]] } {
  release_grid_keepouts
}
