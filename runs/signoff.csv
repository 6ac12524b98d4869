name,figure,value
douro_iommu,bench_cycles,10241
douro_iommu,bench_hit_latency_max_cycles,7
douro_iommu,bench_hit_response_gaps,0
douro_iommu,bench_hit_stall_cycles,0
douro_iommu,bench_walk_contexts,6
douro_iommu,bench_walks_in_flight_max,6
douro_iommu,cell_area_um2,12848.5
douro_iommu,core_area_um2,43553.1
douro_iommu,die_area_um2,45424.9
douro_iommu,excepted_endpoints,908
douro_iommu,exceptions,8
douro_iommu,hold_slack_ns,0.007749
douro_iommu,max_delays_ns,1
douro_iommu,miss_overlap_shortfall,0
douro_iommu,period_ns,1
douro_iommu,power_mw,89.4409
douro_iommu,setup_slack_ns,0.00566
douro_iommu,synth_cells,72806
douro_iommu,timed_endpoints,69303
douro_iommu,wire_length_um,906948
