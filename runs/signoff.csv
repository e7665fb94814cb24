name,figure,value
palisade_tmu,bench_bist_cycles,16704
palisade_tmu,bench_plane_cycles,4096
palisade_tmu,cell_area_um2,13793.7
palisade_tmu,core_area_um2,181084
palisade_tmu,die_area_um2,184884
palisade_tmu,excepted_endpoints,560
palisade_tmu,exceptions,11
palisade_tmu,hold_slack_ns,0.009887
palisade_tmu,max_delays_ns,15.851
palisade_tmu,period_ns,0.851
palisade_tmu,power_mw,458.594
palisade_tmu,setup_slack_ns,-0.008103
palisade_tmu,synth_cells,56897
palisade_tmu,timed_endpoints,87315
palisade_tmu,wire_length_um,1.18071e+06
tmu_norm,bench_bist_cycles,16704
tmu_norm,bench_plane_cycles,4096
tmu_norm,cell_area_um2,11653.9
tmu_norm,core_area_um2,22078.7
tmu_norm,die_area_um2,22824.5
tmu_norm,excepted_endpoints,0
tmu_norm,exceptions,3
tmu_norm,hold_slack_ns,0.009709
tmu_norm,period_ns,0.851
tmu_norm,power_mw,40.0535
tmu_norm,setup_slack_ns,0.028954
tmu_norm,synth_cells,73081
tmu_norm,timed_endpoints,80441
tmu_norm,wire_length_um,404587
tmu_tile,bench_bist_cycles,16704
tmu_tile,bench_plane_cycles,4096
tmu_tile,cell_area_um2,7932.63
tmu_tile,core_area_um2,16713.5
tmu_tile,die_area_um2,17278.4
tmu_tile,excepted_endpoints,0
tmu_tile,exceptions,3
tmu_tile,hold_slack_ns,0.010102
tmu_tile,period_ns,0.851
tmu_tile,power_mw,52.7731
tmu_tile,setup_slack_ns,0.027966
tmu_tile,synth_cells,50220
tmu_tile,timed_endpoints,50981
tmu_tile,wire_length_um,382673
