name,figure,value
douro_iommu,bench_cycles,10241
douro_iommu,bench_hit_latency_max_cycles,7
douro_iommu,bench_hit_response_gaps,0
douro_iommu,bench_hit_stall_cycles,0
douro_iommu,bench_walk_contexts,6
douro_iommu,bench_walks_in_flight_max,6
douro_iommu,cell_area_um2,13269.3
douro_iommu,core_area_um2,43553.1
douro_iommu,die_area_um2,45424.9
douro_iommu,excepted_endpoints,908
douro_iommu,exceptions,8
douro_iommu,hold_slack_ns,0.004533
douro_iommu,max_delays_ns,1
douro_iommu,miss_overlap_shortfall,0
douro_iommu,period_ns,1
douro_iommu,power_mw,90.5204
douro_iommu,setup_slack_ns,0.005676
douro_iommu,synth_cells,73309
douro_iommu,timed_endpoints,69328
douro_iommu,wire_length_um,927729
douro_iommu_b0,bench_cycles,10241
douro_iommu_b0,bench_hit_latency_max_cycles,7
douro_iommu_b0,bench_hit_response_gaps,0
douro_iommu_b0,bench_hit_stall_cycles,0
douro_iommu_b0,bench_walk_contexts,6
douro_iommu_b0,bench_walks_in_flight_max,6
douro_iommu_b0,cell_area_um2,13609.2
douro_iommu_b0,core_area_um2,43553.1
douro_iommu_b0,die_area_um2,45424.9
douro_iommu_b0,eco_touched_pct,3.33067
douro_iommu_b0,excepted_endpoints,908
douro_iommu_b0,exceptions,8
douro_iommu_b0,hold_slack_ns,0.004199
douro_iommu_b0,max_delays_ns,1
douro_iommu_b0,miss_overlap_shortfall,0
douro_iommu_b0,period_ns,1
douro_iommu_b0,power_mw,90.6087
douro_iommu_b0,setup_slack_ns,0.012021
douro_iommu_b0,synth_cells,73309
douro_iommu_b0,timed_endpoints,69328
douro_iommu_b0,wire_length_um,928824
