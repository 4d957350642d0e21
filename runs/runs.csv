run,level,stage reached,WNS (ps),TNS (ps),hold,overflow (gcell edges),DRC count,placed cell area with taps (um2)
r01,lane_cluster,trial global route (trial netlist),+7.9,0,not run,1319,not run,6246
r02a,message_bank,trial global route (trial netlist with two shifters a way),+6.2,0,not run,206347,not run,8283
r02b,message_bank,trial global route (trial netlist with one shifter a way),+14.2,0,not run,85525,not run,5491
r03a,hasp_fec,detailed placement (trial netlists; bank 120.42 um),+46.9,0,not run,not run,not run,3384
r03b,hasp_fec,detailed placement (trial netlists; bank 134.46 um),+77.2,0,not run,not run,not run,3390
r07,lane_cluster,trial global route (RTL c6f0c5c),+8.0,0,not run,0,not run,8113
r08a,message_bank,trial global route (RTL c6f0c5c; 120.42 um),-30.6,-5088,not run,300951,not run,10674
r08b,message_bank,trial global route (RTL c6f0c5c; 134.46 um),-50.2,-4442,not run,147353,not run,10747
r08c,message_bank,trial global route (RTL c6f0c5c; 134.46 um; density 0.52),-37.7,-1771,not run,210673,not run,10885
r08d,message_bank,trial global route (RTL c6f0c5c; 134.46 um; row 7 um north),-127.6,-18856,not run,182970,not run,10579
r09a,lane_cluster,trial global route (RTL 1171baa),+8.0,0,not run,0,not run,8113
r09b,message_bank,trial global route (RTL 1171baa),-51.9,-4054,not run,206604,not run,10942
r09c,hasp_fec,detailed placement (RTL 1171baa),+8.9,0,not run,not run,not run,6669
r09d,message_bank,trial global route (RTL 1171baa; networks held north; dropped),-196.8,-100502,not run,547113,not run,not measured
r10a,lane_cluster,trial global route (RTL 23ad23d; 305.1 um; no band),+21.2,0,not run,17462,not run,14271
r10b,lane_cluster,trial global route (RTL 23ad23d; 305.1 um; band 30 um at 25%),+16.8,0,not run,12974,not run,14302
r10c,message_bank,trial global route (RTL 23ad23d; 134.46 um),+0.8,0,not run,182414,not run,11205
r10d,hasp_fec,detailed placement (RTL 23ad23d; die 881.82 um),-369.8,-103512,not run,not run,not run,7101
r10e,hasp_fec,detailed placement (RTL 23ad23d; die 881.82 um; repair at high effort),-107.9,-10648,not run,not run,not run,7238
r11a,lane_cluster,detailed placement (RTL 58e4619; 305.1 um; checks),+19.1,0,not run,not run,not run,not measured
r11b,message_bank,detailed placement (RTL 58e4619; 134.46 um; checks),-13.7,-161.9,not run,not run,not run,not measured
r11c,hasp_fec,detailed placement (RTL 58e4619; checks),-472.9,-60578.4,not run,not run,not run,not measured
r12a,lane_cluster,detailed placement (RTL 37a4012; 330.48 um),+18.5,0,not run,not run,not run,15176
r12b,message_bank,detailed placement (RTL 37a4012; 149.04 um),+2.9,0,not run,not run,not run,12608
r12c,hasp_fec,detailed placement (RTL 37a4012; die 947.16 um),-289.2,-84757,not run,not run,not run,6735
r40a,hasp_fec,detailed placement (RTL 9d1ce5b; die 947.16 um),-226.0,-32466,not run,not run,not run,not measured
r40b,hasp_fec,detailed placement (RTL d54f1c8 with sequencer work in progress; die 990.9 um),-168.4,-16549,not run,not run,not run,not measured
