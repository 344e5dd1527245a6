name,figure,value
scad_srf,bench_base_cycles,5553
scad_srf,bench_burst_msps,1579.1
scad_srf,bench_engine_lanes,24
scad_srf,bench_engine_msps,2175
scad_srf,cell_area_um2,11825.4
scad_srf,core_area_um2,439628
scad_srf,die_area_um2,442745
scad_srf,engine_msps_per_lane,90.625
scad_srf,excepted_endpoints,492
scad_srf,exceptions,30
scad_srf,hold_slack_ns,0.002671
scad_srf,max_delays_ns,12.6897
scad_srf,period_ns,0.689655
scad_srf,power_mw,738.946
scad_srf,setup_slack_ns,0.014097
scad_srf,synth_cells,56012
scad_srf,timed_endpoints,125600
scad_srf,wire_length_um,783904
srf_part,bench_base_cycles,5553
srf_part,bench_burst_msps,1579.1
srf_part,bench_engine_lanes,24
srf_part,bench_engine_msps,2175
srf_part,cell_area_um2,9713.5
srf_part,core_area_um2,61007.3
srf_part,die_area_um2,61372.2
srf_part,excepted_endpoints,0
srf_part,exceptions,11
srf_part,hold_slack_ns,0.008995
srf_part,period_ns,0.689655
srf_part,power_mw,114.247
srf_part,setup_slack_ns,0.005646
srf_part,synth_cells,51182
srf_part,timed_endpoints,102396
srf_part,wire_length_um,903328
