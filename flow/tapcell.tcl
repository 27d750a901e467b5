# The kit has no tap or end cap cells, so rows are only cut around the SRAMs.
cut_rows -halo_width_x $::env(TBS_SRAM_HALO) -halo_width_y $::env(TBS_SRAM_ROW_HALO)
