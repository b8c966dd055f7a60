set_thread_count $::env(THREADS)
read_db $::env(VIEW_SOURCE)

# Every layer that the partition uses, M1 to M6, is blocked over its whole area, so the level
# above routes across it on M7 only. The supply pins are the M6 straps.
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(DESIGN).lef
