run,level,stage_reached,timed_at,wns_core_ns,wns_video_ns,tns_ns,hold_ns,groute_overflow,drc,cell_area_um2,utilization_pct
plan_bands,depkt_channel,global_route,place,0.369,4.462,-2.970,-0.303,8631,not run,389387,50.9
regions_without_groups,depkt_channel,global_route,place,0.553,4.471,-3.126,-0.304,5265,not run,389744,50.9
fenced_bands,depkt_channel,global_route,place,0.133,2.065,0.000,-0.294,0,not run,409514,51.9
scan_enables_joined,depkt_channel,global_route,place,0.077,2.568,0.000,-0.297,0,not run,416938,52.2
fences_end_at_global_placement,depkt_channel,global_route,place,-0.115,3.553,-7.696,-0.300,0,not run,396113,51.2
queue_depth_12,depkt_channel,global_route,place,-0.240,3.589,-29.216,-0.305,0,not run,454005,51.8
majority_clusters,depkt,place,place,-0.684,10.567,-76.461,0.042,not run,not run,318483,13.1
unanimous_clusters,depkt,place,place,-0.614,11.013,-104.032,0.042,not run,not run,316782,13.0
timing_driven_placement,depkt,place,place,-1.169,11.015,-798.328,0.042,not run,not run,317789,13.0
loss_region_scan_en_south,depkt,place,place,-0.442,11.026,-113.712,0.053,not run,not run,321318,13.2
edge_margin_rows,depkt,place,place,-0.530,10.585,-525.150,0.051,not run,not run,320541,12.7
dense_regions,depkt,global_route,place,-0.402,10.607,-110.081,0.051,0,not run,321319,12.7
first_pass,depkt_channel,signoff,signoff,-3.376,not split,-615.8,-0.025,0,0,493136,53.7
gr_margins,depkt_channel,signoff,signoff,-3.460,not split,-277.3,-0.077,0,0,496364,53.8
first_pass,depkt,signoff,signoff,-2.875,not split,-211.3,-0.857,0,0,352052,13.9
p4,depkt_channel,global_route,global_route,-2.045,3.327,-36.429,0.019,0,not run,536605,54.6
p5,depkt_channel,global_route,global_route,not finished,-1.997,-2156.303,-2.395,not converged,not run,not measured,not measured
p6,depkt_channel,global_route,cts,-0.066,3.555,-0.072,0.046,0,not run,510523,53.4
p7,depkt_channel,global_route,global_route unrepaired,-8.640,3.282,-2150.781,-0.323,199,not run,549498,55.2
closure,depkt_channel,signoff,signoff,-1.312,not split,-15.01,-0.181,50,0,537667,54.7
closure,depkt,signoff without drc,signoff,-1.655,not split,-214.9,-0.325,not measured,not finished,412183,17.5
eco_trial1,depkt_channel,eco,eco extraction,-0.748,2.982,-2.193,-0.087,not measured,not run,not measured,not measured
eco_trial2,depkt_channel,eco,eco extraction,-0.148,2.908,-0.885,0.012,not measured,not run,not measured,not measured
eco,depkt_channel,signoff,signoff,0.014,not split,0,-0.169,50,0,551561,55.3
eco_shift,depkt_channel,eco,signoff slack only,0.179,not split,0,0.052,not measured,not run,not measured,not measured
eco,depkt,signoff in two parts,signoff,-1.273,not split,-108.9,-0.365,not measured,0,410120,not measured
top_eco,depkt,eco,eco extraction,-1.145,not split,-41.03,0.010,not measured,not run,not measured,not measured
top_cluster,depkt,global_route,global_route,-0.623,8.529,-9.248,0.027,0,not run,403880,not measured
rebuild_route1,depkt_channel,route failed (antennas),global_route,-0.545,3.313,-0.686,-0.437,50,not run,536975,54.6
clock_sides_sibling,depkt_channel,global_route,global_route,-1.659,not measured,-19.88,-0.223,53,not run,not measured,54.8
rebuild,depkt_channel,signoff,signoff,-0.009,not split,-0.009,-0.029,50,0,547437,55.1
rebuild,depkt,signoff without DRC,signoff,-0.967,not split,-49.77,-0.111,0,not run,409810,not measured
top_groups,depkt,global_route,global_route,-0.467,8.061,-6.508,0.021,0,not run,403013,not measured
top_groups_speed,depkt,global_route,global_route,-0.097,8.171,-0.097,0.048,0,not run,392447,not measured
resize_tie20,depkt_channel,global_route failed (GRT-0183),place,not measured,not measured,not measured,not measured,not reached,not run,495749,48.1
resize_tie40,depkt_channel,global_route stopped,place,not measured,not measured,not measured,not measured,not reached,not run,487716,47.7
resize_510,depkt_channel,eco,eco,0.152,2.891,0.000,0.047,0,not run,511986,52.0
top_final_partition,depkt,final,eco,-0.319,8.191,not measured,0.041,0,not run,not measured,not measured
top_gr_margin,depkt,final,eco,0.061,not measured,0.000,0.028,0,not run,not measured,not measured
release,depkt_channel,signoff,signoff,0.085,not split,0.000,0.047,0,0,510224,51.5
release,depkt,signoff,signoff,-0.872,not split,not measured,-0.275,0,0,399585,not measured
top_net_names,depkt,final,eco,0.064,8.137,0.000,0.047,0,not run,395938,not measured
top_trim_buf4,depkt,final,eco,0.052,not measured,0.000,0.044,0,not run,395938,not measured
top_trim_inverters,depkt,final,eco,0.071,not measured,0.000,0.042,0,not run,395975,not measured
handoff,depkt_channel,signoff,signoff,0.085,not split,0.000,0.047,0,0,510224,51.5
handoff,depkt,signoff,signoff,0.006,not split,0.000,0.013,0,0,400663,not measured
top_views_wired,depkt,signoff timing only,signoff,0.020,not split,0.000,0.034,0,not run,not measured,not measured
wired,depkt_channel,signoff,signoff,0.085,not split,0.000,0.047,0,0,510224,51.5
wired,depkt,signoff,signoff,0.020,not split,0.000,0.034,0,0,399794,not measured
rootgate,depkt,signoff without drc and mutants,signoff,-0.008,not split,-0.021,-0.010,not read,not run,376130,not measured
rootgate2,depkt,signoff without drc and mutants,signoff,-0.007,not split,-0.019,0.009,0,not run,376323,not measured
capture,depkt_channel,signoff,signoff,0.085,not split,0.000,0.047,0,0,510224,51.5
capture,depkt,signoff,signoff,-0.007,not split,-0.019,0.009,0,0,376323,not measured
dispatch,depkt_channel,global_route,global_route,-0.395,3.306,-2.186,0.005,0,not run,502972,51.2
dispatch,depkt_channel,signoff,signoff,0.004,not split,0.000,0.046,0,0,509589,51.5
gated,depkt_channel,signoff,signoff,0.004,not split,0.000,0.046,0,0,509589,51.5
gated,depkt,signoff,signoff,0.073,not split,0.000,0.029,0,0,376711,not measured
strict,depkt_channel,signoff,signoff,0.051,not split,0.000,0.047,0,0,510598,51.5
strict,depkt,signoff,signoff,0.052,not split,0.000,0.018,0,0,376201,not measured
guard,depkt_channel,signoff,signoff,0.051,not split,0.000,0.047,0,0,510598,51.5
guard,depkt,signoff,signoff,0.052,not split,0.000,0.035,0,0,378531,not measured
clock_fit,depkt_channel,eco,eco extraction,0.146,3.240,0.000,0.049,not measured,not run,not measured,not measured
fit,depkt_channel,signoff,signoff,0.146,not split,0.000,-0.029,0,0,516416,51.8
fit,depkt,signoff,signoff,0.058,not split,0.000,0.045,0,0,378435,not measured
top_core_scale,depkt,eco,eco extraction,0.282,6.499,0.000,0.024,not measured,not run,not measured,not measured
top_video_scale,depkt,eco,eco extraction,0.104,6.462,0.000,0.033,not measured,not run,not measured,not measured
video_own_scale,depkt_channel,eco,signoff slack only,0.205,not split,0.000,0.052,not measured,not run,not measured,not measured
buffer_distance_500,depkt_channel,route,route extraction,-0.434,not measured,not measured,-0.040,not measured,not run,not measured,not measured
video,depkt_channel,signoff,signoff,0.205,not split,0.000,0.052,0,0,513811,51.6
spacing,depkt_channel,signoff,signoff,0.128,not split,0.000,0.019,0,0,510788,51.5
spacing,depkt,signoff,signoff,0.066,not split,0.000,0.013,0,0,378273,not measured
topbase,depkt,route,route extraction,0.089,not measured,0.000,-0.078,not measured,not run,not measured,not measured
topup,depkt,route,route extraction,0.063,not measured,0.000,-0.073,not measured,not run,not measured,not measured
topcal,depkt,route,route extraction,-0.162,not measured,-0.224,-0.018,not measured,not run,not measured,not measured
pcal,depkt_channel,route,route extraction,-0.650,not measured,-6.269,-0.078,not measured,not run,not measured,not measured
topint,depkt,route,route extraction,0.011,not measured,0.000,-0.081,not measured,not run,not measured,not measured
replay,depkt_channel,signoff,signoff,0.107,not split,0.000,0.041,0,0,515885,51.7
replay,depkt,signoff,signoff,0.057,not split,0.000,0.028,0,0,379186,not measured
mend,depkt_channel,signoff,signoff,0.178,not split,0.000,0.047,0,0,510480,51.5
mend,depkt,signoff,signoff,0.056,not split,0.000,0.050,0,0,389149,not measured
latest,depkt_channel,signoff,signoff,0.178,not split,0.000,0.047,0,0,510481,51.5
latest,depkt,signoff,signoff,0.052,not split,0.000,0.018,0,0,395532,not measured
trunk,depkt_channel,signoff,signoff,0.178,not split,0.000,0.047,0,0,510481,51.5
trunk,depkt,signoff,signoff,0.052,not split,0.000,0.041,0,0,393968,not measured
split,depkt_channel,signoff,signoff,0.178,not split,0.000,0.047,0,0,510481,51.5
split,depkt,signoff,signoff,0.052,not split,0.000,0.036,0,0,396615,not measured
free,depkt,final,signoff timing only,0.052,not split,0.000,0.035,not measured,not run,not measured,not measured
aim29,depkt,final,signoff timing only,0.044,not split,0.000,0.041,not measured,not run,not measured,not measured
aim25,depkt_channel,signoff,signoff,0.178,not split,0.000,0.047,0,0,510481,51.5
aim25,depkt,signoff,signoff,0.060,not split,0.000,0.027,0,0,395693,not measured
