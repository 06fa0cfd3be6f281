# scripts/area_by_class.tcl (make area) on rel12a's databases: cells and um2 of each class, per revision and stage
class,base_3_place_cells,base_3_place_um2,base_4_cts_cells,base_4_cts_um2,base_5_grt_cells,base_5_grt_um2,base_5_route_cells,base_5_route_um2,base_6_final_cells,base_6_final_um2,drop_3_place_cells,drop_3_place_um2,drop_4_cts_cells,drop_4_cts_um2,drop_5_grt_cells,drop_5_grt_um2,drop_5_route_cells,drop_5_route_um2,drop_6_final_cells,drop_6_final_um2,drop_eco_cells,drop_eco_um2
flops,7091,450305.05,7091,450305.05,7091,450317.75,7091,450317.75,7091,450317.75,7812,496093.25,7812,496102.32,7812,496142.24,7812,496142.24,7812,496144.05,7812,496144.05
u_chanpower_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,2258,20177.94,2258,20241.45,2258,20421.07,2258,20421.07,2258,20421.07,2258,20421.07
other_logic,34503,302560.27,34503,302600.19,34503,302825.17,34503,302825.17,34503,302834.25,35019,308729.23,35019,308807.25,35019,309240.89,35019,309240.89,35019,309262.67,35019,309262.67
clock_gates,68,2097.45,942,29055.80,942,29055.80,942,29055.80,942,29055.80,87,2683.50,946,29179.18,946,29179.18,946,29179.18,946,29179.18,946,29179.18
gate_buffers,0,0.00,942,22219.14,942,22219.14,942,22219.14,942,22219.14,0,0.00,946,22313.49,946,22313.49,946,22313.49,946,22313.49,946,22313.49
clock_tree_buffers,0,0.00,1141,23471.08,1141,23471.08,1141,23471.08,1164,24013.58,0,0.00,1156,23735.98,1156,23735.98,1156,23735.98,1166,23971.85,1166,23971.85
hold_cells,0,0.00,713,10349.34,1153,16736.03,1153,16736.03,1235,17432.76,0,0.00,919,13339.47,1250,18144.00,1250,18144.00,1319,18906.05,1330,19065.72
repair_buffers,5640,43398.63,6682,59608.48,6819,62408.10,6819,62408.10,7011,66579.41,6284,48214.05,7261,63422.35,7508,67952.91,7508,67952.91,7729,72877.19,7729,72877.19
eco_buffers,0,0.00,0,0.00,0,0.00,0,0.00,44,674.96,0,0.00,0,0.00,0,0.00,0,0.00,32,464.49,33,488.07
diodes,0,0.00,0,0.00,141,767.49,168,914.46,215,1170.29,0,0.00,0,0.00,163,887.24,192,1045.09,238,1295.48,238,1295.48
ties,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95
fill_tap_decap_excluded,0,0.00,0,0.00,0,0.00,0,0.00,78320,688437.79,0,0.00,0,0.00,0,0.00,0,0.00,74799,607878.43,74789,607695.18
total_std_cells,48378,806170.58,53090,905418.26,53808,915609.74,53835,915756.71,54223,922107.11,52539,883728.92,57396,984972.44,58137,995847.96,58166,996005.81,58544,1002666.47,58556,1002849.72
utilization_pct,,44.251,,49.699,,50.259,,50.267,,50.615,,48.509,,54.066,,54.663,,54.672,,55.037,,55.047
macros,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85
core_area,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40
info_u_chanpower_shared_logic_in_other_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,790,6207.06,790,6210.69,790,6236.09,790,6236.09,790,6236.09,790,6236.09
resized_vs_synthesis,32,116.12,42,156.04,96,381.02,96,381.02,98,390.10,34,137.89,65,279.42,212,892.68,212,892.68,216,914.46,216,914.46
scan_replaced_vs_synthesis,7090,102945.43,7090,102945.43,7090,102958.13,7090,102958.13,7090,102958.13,7811,113412.70,7811,113421.77,7811,113461.69,7811,113461.69,7811,113463.50,7811,113463.50
other_master_change_vs_synthesis,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00
synthesized_names_kept_of_all,41677,41687,41677,41687,41677,41687,41677,41687,41677,41687,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201
