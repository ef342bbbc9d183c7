name,figure,value
quailfinch_md,bench_latency_cycles,23
quailfinch_md,bench_satd_pixels,32
quailfinch_md,bench_superblock_cycles,512
quailfinch_md,cell_area_um2,17573.1
quailfinch_md,core_area_um2,112908
quailfinch_md,die_area_um2,116005
quailfinch_md,excepted_endpoints,356
quailfinch_md,exceptions,16
quailfinch_md,hold_slack_ns,0.003451
quailfinch_md,max_delays_ns,4.645
quailfinch_md,period_ns,0.645
quailfinch_md,power_mw,374.883
quailfinch_md,setup_slack_ns,0.008774
quailfinch_md,superblock_pixel_cycles,16384
quailfinch_md,superblocks_per_us,3.0281
quailfinch_md,synth_cells,91775
quailfinch_md,timed_endpoints,112512
quailfinch_md,wire_length_um,2.04682e+06
