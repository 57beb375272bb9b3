read_db $::env(HANDOFF_ODB)

# Every layer that the top uses is blocked over the whole die, as in the tile's stock abstract: the pins
# are the only openings.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
