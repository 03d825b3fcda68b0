name,figure,value
muleta_dpd,bench_cycles_per_symbol,13.714
muleta_dpd,cell_area_um2,82901.6
muleta_dpd,core_area_um2,143108
muleta_dpd,die_area_um2,144770
muleta_dpd,synth_cells,547594
muleta_dpd_eco,bench_cycles_per_symbol,13.714
muleta_dpd_eco,cell_area_um2,83033.2
muleta_dpd_eco,core_area_um2,143108
muleta_dpd_eco,die_area_um2,144770
muleta_dpd_eco,synth_cells,549515
