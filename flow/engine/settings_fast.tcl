# ----------------------------------------------------------------------------
# settings_fast.tcl : engine settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The outline of release 1.2, so that the grade drops into the same strip
set ::fixed_west_width    222.912

# ---- Power grid ------------------------------------------------------------

# At 1.25 GHz the static drop of VSS at FF reached 1.89% with the release
# grid, over the engine's 1.8% share. M7 straps at half the pitch brought it
# to 1.45% (run 13). M7 strap ends are not pins, so the abstract keeps
# release 1.2's supply pins.
set ::m7_pitch            5.4

# ---- Clock tree ------------------------------------------------------------

# The grade gates registers of the top, so the SRAM clock pins are hung
# only on leaf buffers that no clock gate feeds.
set ::sram_ungated_leaves 1

# With the grade's denser placement the builder filled its leaf clusters to
# about 31 registers and padded the branch to the tiles with a BUFx4 and
# BUFx8 pair, which put tile 7's clock pin 361 ps from the root at SS.
# Clusters of at most 30 um keep that branch on BUFx12f cells.
set_cts_config -sink_clustering_max_diameter 30

# The root reached its latest flop in 596.6 ps at SS on run 16's layout, over
# the project's 580 ps budget: tile 7's clock pin at 358.4 ps and the tile's
# own 238.1 ps behind it, with the top's registers balanced to that. Clock
# buffers and clock gates of the SLVT flavour in the engine's tree bring the
# tile pins to about 317 ps and the latest flop to about 555 ps, with 319
# tree cells in place of 376 and 0.27 mW less clock-tree power (run 17).
# The tile's tree keeps LVT cells: SLVT there cost 0.23 mW of clock power in
# each tile.
set ::clock_tree_vt _SL

# The turn registers' clock chain stands by the northmost turn register, so
# that tile 7's clock pin does not carry the wire down the east margin.
set ::turn_chain_north 1
