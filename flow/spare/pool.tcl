# ----------------------------------------------------------------------------
# pool.tcl : spare cluster grid of the engine's west region
# ----------------------------------------------------------------------------

# Cluster centres in um, along the south band over the ingress and sink
# controllers and up the logic zone beside tile 0
# (Holyhead-SWA Engine Specification, section 19).
set ::spare_clusters {
  {18  32}
  {54  32}
  {90  32}
  {126 32}
  {162 34}
  {203 32}
  {203 70}
  {203 108}
}

# Side of the square over which a cluster's cells start before they are
# legalized into free sites
set ::spare_cluster_side 9.0

# Spare inputs on one tie cell
set ::spare_tie_loads 16

# Registers that decide a spare flip-flop's clock
set ::spare_clock_voters 8
