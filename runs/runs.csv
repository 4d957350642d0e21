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
r13a,lane_cluster,trial global route (RTL 9d1ce5b; metric rows stacked),-76.3,-833.0,not run,13134,not run,not measured
r13b,lane_cluster,trial global route (RTL 9d1ce5b; upper metric row 40 um higher),-46.7,-2258.1,not run,8780,not run,not measured
r13c,lane_cluster,trial global route (RTL 9d1ce5b; upper metric row 80 um higher; dropped),-83.6,-7229.5,not run,28075,not run,not measured
r13d,lane_cluster,trial global route (RTL 9d1ce5b; 40 um higher; band above each row),-5.1,-5.1,not run,1233,not run,not measured
r13e,lane_cluster,routed final (RTL 9d1ce5b; flow 3ae64ec; sign-off slack and electrical),+2.8,0,+9.0,0 short of tracks (1165 over adjusted capacity),0,16387
r20a,message_bank,trial global route (RTL 4d3a727; 149.04 um; WNS at placement),-18.0,-34.5,not run,84577,not run,12829
r20b,message_bank,trial global route (one reverse rotator; WNS at placement),-32.1,-855.6,not run,83213,not run,12533
r20c,message_bank,trial global route (r20b + slice-window rotators; WNS at placement),+0.2,0,not run,93085,not run,12534
r20d,message_bank,trial global route (r20c + regions for port and macro registers; WNS at placement),-104.2,-1056.2,not run,359916,not run,13060
r20e,message_bank,trial global route (shared buses; WNS at placement),+20.7,0,not run,65295,not run,12860
r20f,message_bank,trial global route (r20e + regions for write registers; WNS at placement),-79.8,-643.3,not run,186224,not run,13100
r20g,message_bank,trial global route (binary scatter map; RTL 76cbb33; WNS at placement),+25.8,0,not run,56423,not run,12587
r20h,message_bank,trial global route (r20g + row 4 um south; WNS at placement),+17.5,0,not run,53725,not run,12506
r20i,message_bank,trial global route (r20h + regions for write registers and load queue; WNS at placement),-25.0,-287.7,not run,142931,not run,13042
r20j,message_bank,trial global route (r20h + regions for load queue and packer; WNS at placement),-0.5,-1.4,not run,146224,not run,12722
r20k,message_bank,trial global route (r20h at density 0.56; WNS at placement),+29.5,0,not run,52029,not run,12634
r20l,message_bank,trial global route (r20k + north band guide at 40%; WNS at placement),-44.6,-361.2,not run,50634,not run,12621
r20m,message_bank,detailed placement failed (r20l with two pairs of a posterior macro and a check stack; taps under the pin-side blockage; DPL-0033),not run,not run,not run,not run,not run,not measured
r20n,message_bank,trial global route (r20l + north pins at 0.288 um; WNS at placement),+26.4,0,not run,38726,not run,12597
r20o,message_bank,trial global route (r20n + check pair and slice 2 swapped; WNS at placement),-106.1,-891.4,not run,44588,not run,12604
r20p,message_bank,trial global route (r20n + south band guide at 40%; WNS at placement),+13.3,0,not run,52964,not run,12596
r20q,message_bank,trial global route (r20n with north pins at 0.432 um; WNS at placement),-7.1,-53.1,not run,52127,not run,12640
r20r,message_bank,trial global route (r20n with the row centred; WNS at placement),+20.7,0,not run,60170,not run,12677
r20s,message_bank,trial global route (r20n on RTL f240b24 with register-driven buses; WNS at placement),+11.5,0,not run,60035,not run,12757
r20t,message_bank,trial global route (r20s at density 0.58; WNS at placement),+18.5,0,not run,39568,not run,12676
r20u,message_bank,trial global route (r20t without band guide; WNS at placement),+18.1,0,not run,54129,not run,12685
r20v,message_bank,trial global route (r20s at density 0.60; WNS at placement),-4.9,-11.3,not run,62426,not run,12690
r20w,message_bank,trial global route (r20t with north pins at 0.144 um; WNS at placement),-19.3,-88.0,not run,92232,not run,12759
r20x,message_bank,trial global route (r20t with pairs spread over the width; WNS at placement),+22.4,0,not run,27447,not run,12611
r20y,message_bank,trial global route (r20x at density 0.56; WNS at placement),+29.4,0,not run,19607,not run,12629
r20z,message_bank,trial global route (r20y without band guide; WNS at placement),+24.6,0,not run,22532,not run,12587
r21a,message_bank,trial global route (r20x at density 0.54; WNS at placement),+31.1,0,not run,19714,not run,12601
r21b,message_bank,trial global route (r20y with 8.5 um cell channels inside the pairs; WNS at placement),+33.4,0,not run,10993,not run,12520
r21c,message_bank,trial global route (r20y with 4.6 um channels and 8.8 um gaps; WNS at placement),+23.1,0,not run,14967,not run,12618
r21d,message_bank,trial global route (r21b at density 0.58; WNS at placement),+32.8,0,not run,15100,not run,12531
r21e,message_bank,trial global route (r21b without band guide; WNS at placement),+39.0,0,not run,16588,not run,12476
r21f,message_bank,trial global route (r21b with band guide at 60%; WNS at placement),+21.1,0,not run,18333,not run,12850
r21g,message_bank,trial global route (r21b with the row 2 um south; WNS at placement),+27.4,0,not run,11143,not run,12513
r21h,message_bank,trial global route (r21g with channels from 14 to 5 um; WNS at placement),-11.5,-36.0,not run,16858,not run,12860
r21i,message_bank,trial global route (r21g with north pins at 0.432 um; WNS at placement),+22.3,0,not run,15193,not run,12658
r21j,message_bank,trial global route (r21g with west band guides at 45%; WNS at placement),-0.9,-0.9,not run,33165,not run,12513
r21k,message_bank,trial global route (r21j plus north band guide; WNS at placement),+18.7,0,not run,49304,not run,12718
r21l,message_bank,trial global route (r21g at density 0.54; WNS at placement),-1.9,-2.7,not run,9559,not run,12524
r21m,message_bank,trial global route (r21g at density 0.58; WNS at placement),+22.2,0,not run,10933,not run,12784
r21n,message_bank,trial global route (r21l with the row centred; WNS at placement),-7.2,-7.2,not run,10628,not run,12504
r21o,message_bank,trial global route (r21l without band guide; WNS at placement),+42.1,0,not run,17490,not run,12509
r21p,message_bank,trial global route (r21l with its settings as plain values and 4 threads; WNS at placement),-1.9,-2.7,not run,9559,not run,12524
r21q,message_bank,trial global route (r21l without cell channels; pairs 13.6 um apart; WNS at placement),+26.8,0,not run,41499,not run,12643
r21r,message_bank,trial global route (r21q at density 0.56; WNS at placement),+16.1,0,not run,16268,not run,12637
r21s,message_bank,trial global route (r21r from the committed settings; floorplan 65560ab; WNS at placement),+16.1,0,not run,16268,not run,12637
r21t,message_bank,trial global route (r21s with the row centred; WNS at placement),+27.8,0,not run,16958,not run,12592
r21u,message_bank,trial global route (r21s at density 0.58; WNS at placement),+6.2,0,not run,16470,not run,12603
r21v,message_bank,trial global route (r21s with slice 0 and the check pair of clusters 0 and 1 swapped; WNS at placement),+33.4,0,not run,17777,not run,12646
r21w,message_bank,trial global route (r21v at density 0.58; WNS at placement),+38.1,0,not run,23142,not run,12618
r21x,message_bank,trial global route (r21s with gaps of 20 16 13 10 9 um west to east; WNS at placement),+26.1,0,not run,8874,not run,12580
r21y,message_bank,trial global route (r21s with its gaps given as a list; same result; WNS at placement),+16.1,0,not run,16268,not run,12637
r21z,message_bank,trial global route (r21x at density 0.58; WNS at placement),+9.4,0,not run,18503,not run,12615
r22a,message_bank,trial global route (r21s with gaps of 24 18 12 8 6 um; WNS at placement),+25.6,0,not run,32835,not run,12692
r13f,message_bank,routed final (RTL 65560ab; flow e54d0e6; sign-off slack and electrical fail),-52.7,-8503,+1.1,0 short of tracks (23234 over adjusted capacity),0,not measured
r40c,hasp_fec,detailed placement (RTL 3fa2b4f with the top placement guide; placed partition views),+53.6,0,not run,not run,not run,not measured
r41a,lane_cluster,routed final (CI run of d252a49; flow figures),+0.4,0,+15.1,not read,0,not measured
r41b,message_bank,detailed placement (CI run of d252a49),+16.1,0,not run,not run,not run,not measured
r41c,hasp_fec,detailed placement (CI run of d252a49; routed cluster views),-41.9,-115.9,not run,not run,not run,not measured
r80a,lane_cluster,whole sign-off (flow af102ce; SIGNOFF OPEN on mutants),+15.7,0,+8.7,1367 over the adjusted capacity at global route (none short of tracks),0,16632 (routed)
r60a,hasp_fec,global route stopped (RTL af102ce; routed cluster views and a routed bank of its committed RTL as stand-in; rows beside C0),-283.7 at the clock tree,-14297.5 at the clock tree,+4.7 at the clock tree,28118,not run,not measured
r60b,hasp_fec,routed final (r60a with the strips beside C0 kept out to M6; long clock spans on the largest cells and a partition lag of 100 ps),-176.4,-543.1,-2.4,2,67,not measured
r60c,hasp_fec,routed final (r60b with a lag of 50 ps and the decoded-bit pins 0.144 um below the notch),-46.3,-117.2,-41.5,3,0,not measured
r60d,hasp_fec,routed final (the committed flow of 4aef0d0; same as r60c),-46.3,-117.2,-41.5,3,0,not measured
r60e,hasp_fec,routed final (r60d with a partition lag of 30 ps; not kept),-90.3,-182.8,+4.2,6,0,not measured
r60f,hasp_fec,sign-off slack and electrical on r60d (both fail; 335 slew misses),-176.8,-1631,-51.5,not read,not run,not measured
r50a,message_bank,global route (input registers without clock gates; stream register on a hold enable; flow af102ce),-119.8,-70615.2,-24.3 at global route,9271,not run,not measured
r50b,message_bank,clock tree (r50a with the stream register choosing two words; synthesis merged the choice into the entry selects; global route figures disturbed by a second run in the same folder),-102.4 at the clock tree,-6530.2 at the clock tree,+8.6 at the clock tree,43234,not run,not measured
r50c,message_bank,global route (r50b with the two words kept as wires),-107.4,-48584.6,-60.6 at global route,20560,not run,not measured
r50d,message_bank,routed final (r50c with the tree evened by skew alone before repair),-78.2,-55548.8,-0.2,19540,0,not measured
r50e,message_bank,routed final (r50c to the end with the flow's own tree; 41 outputs over the slew limit),-17.3,-1032.0,-3.4,20554,0,not measured
r50g,message_bank,routed final (ready selects between two words; faults registered before they are joined; port buffers BUFx6f; sign-off slack and electrical fail),-28.5,-2883,-34.8,11744,0,not measured
r50h,message_bank,clock tree (r50g with a buffer on the stream register's clock; stopped),-23.8 at the clock tree,-975.8 at the clock tree,-97.6 at the clock tree,not run,not run,not measured
r50i,message_bank,routed final (r50g with the tree of SLVT buffers; flow figures),-9.1,-104.2,+15.1,14169,0,not measured
r70a,lane_cluster,flat timing of the routed cluster alone (sign-off run r13e; func),+0.6,0,+9.0,not run,not run,not measured
r70b,hasp_fec,flat timing of the tile (clusters r13e; bank r13f; early routed top; func),-161.5,-3986.1,-6.1,not run,not run,not measured
r70c,lane_cluster,flat timing planted fault (SPEF cut off halfway; caught),not run,not run,not run,not run,not run,not measured
r70d,hasp_fec,flat skew planted fault (C2 clock tree 25% slower; caught),not run,not run,not run,not run,not run,not measured
r80b,lane_cluster,whole sign-off (commit 687cc41; mutants 26 of 30; FAIL on the stale pending row only),+15.7,0,+8.7,1367 over the adjusted capacity at global route (none short of tracks),0,16632 (routed)
r80c,message_bank,mutant draw (RTL 5e33aea; 27 of 30 and 18 of 20),not run,not run,not run,not run,not run,not measured
r80d,hasp_fec,routed final (ci-flow on 32d6c08; routed partition views),-74.8,-271.9,-69.4,4 over the adjusted capacity (bank 15828),0,not measured
r80e,hasp_fec,mutant draw (commit 32d6c08; 26 of 30 and 18 of 20),not run,not run,not run,not run,not run,not measured
r91,hasp_fec,routed final (flow of eaaa42e from the main build's placement; sign-off setup -171.8 and 293 slew pins),-161.8,-368.3,+10.8,3 over the adjusted capacity,0,not measured
r91a,hasp_fec,routed final (r91 with M7 coupling x1.75 in extraction; sign-off setup -121.2 and 315 slew pins),-134.3,-540.0,-10.3,3 over the adjusted capacity,0,not measured
r91b,hasp_fec,routed final (r91a with control trees by region and a spacing rule on the C0 spans before repair; sign-off setup -163.6),-152.5,-4047.0,+4.9,6 over the adjusted capacity,0,not measured
r91c,hasp_fec,routed final (r91b with the spacing rule after repair and the spans kept; sign-off setup -310.3),-188.6,-2453.5,+15.0,5 over the adjusted capacity,8 at the router's last pass,not measured
r91d,hasp_fec,routed final (r91a with control trees by region; sign-off setup -154.4 and 281 slew pins; no enable pin over),-168.5,-890.5,+11.3,1165 over the adjusted capacity (2 short of tracks),0,not measured
r90a,message_bank,whole sign-off (544953e; FAIL on ir 0.818% and setup -7.7 and port skew 60.4 ps; 24 passed),-7.7,-62.4,+7.6,not measured,0,not measured
r90b,lane_cluster,whole sign-off (134b8af; SIGNOFF PASS; 27 passed),+15.7,0,+8.7,not measured,0,16632 (routed)
r90c,hasp_fec,sign-off slack and electrical on the routed top of r80d (credits -103.3; m_bits_tready hold -60.1; 301 slew pins),-103.3,-754.8,-60.1,not measured,not run,not measured
r90d,hasp_fec,routed final (r80d's placement with the bank clocked at the mean),-161.8,-368.3,+10.8,not measured,0,not measured
r90e,hasp_fec,routed final (slice holding its output register and credit register; RTL 26d19cc),-154.1,-8967.8,+16.1,not measured,0,not measured
r90f,hasp_fec,routed final (slice as a queue; RTL 2294636; sign-off setup -192.6 and port skew 74.8 ps at FF),-129.8,-585.0,+15.4,not measured,0,not measured
r90g,hasp_fec,routed final (m_bits_tready at 320 ps outside; slice registers on their own driver),-65.8,-398.7,+15.4,not measured,0,not measured
r90h,hasp_fec,routed final (flow extraction with sign-off's M7 coupling; control trees by region),-188.1,-21889.7,+5.8,not measured,0,not measured
r90j,hasp_fec,routed final (frozen RTL 7b9c7bb),-184.7,-14391.8,-1.8,16 over the adjusted capacity (2 short of tracks),0,not measured
r90k,hasp_fec,whole sign-off of r90j (5c35e78; SIGNOFF FAIL; 18 passed),-238.1,-3171.0,-11.0,not measured,47 rules (C0 misplaced in the GDS),not measured
r90l,hasp_fec,design and bench checks (RTL 7b9c7bb with +test=viterbi +seed=1 and +test=stalls; 16 of 16),not run,not run,not run,not run,not run,not measured
r90m,hasp_fec,crossings check on the layout of r90j with the crossings listed (6 of 6),not run,not run,not run,not run,not run,not measured
r90n,hasp_fec,grid placement and LVS checks on the top rebuilt with the strip rows cut and the merge fixed (grid 7 of 7; LVS 7 of 7),-84.1,-1119.7,+18.1,not measured,0,not measured
r90p,hasp_fec,design and bench checks (RTL c57c2dc; 16 of 16),not run,not run,not run,not run,not run,not measured
r92a,message_bank,routed final and abstract (r90a placement; clock tree kept from repair; BUFx4f macro clock buffers; setup margin 10 ps; sign-off setup -11.8 on 27 endpoints; VSS drop 0.834%; port skew not judged; not committed),-8.9,-17.5,+15.1,14083 over the adjusted capacity (0 short of tracks),0,31040 (routed)
r90o,hasp_fec,sign-off clocks slack and electrical on the top rebuilt with the committed flow (clocks 16 of 16; 261 slew pins),-76.6,-494.8,+15.0,not measured,0,not measured
r90q,hasp_fec,routed final in a clean clone (5f26c2a; CI's flow target for the top; gates passed),-206.2,not measured,+4.5,not measured,0,not measured
r90r,hasp_fec,flat timing of the tile (r90a r90b r90k; func; each session failed because r90k's report was not yet written),-238.1,-5126.2,+4.2,not run,not run,not measured
r96c,hasp_fec,sign-off constrained slack and electrical on the main top with scan arcs in the views (constrained passes; 359 slew pins with the 30 partition scan outputs),-148.7,-2238,+10.1,not measured,not measured,not measured
r96d,hasp_fec,routed final on 0713480 (partition scan outputs repaired; slice registers scattered from over the notch),-477.4,-8519.3,+7.4,not measured,0,not measured
r96e,hasp_fec,routed final in a scratch build (cells over the notch moved under its floor; not committed),-327.3,-13040.1,+11.2,not measured,not measured,not measured
r96f,hasp_fec,routed final in a scratch build (cells over the notch moved to the nearer side; not committed),-547.1,-76977.4,-152.6,not measured,not measured,not measured
r94a,hasp_fec,routed final on 784ee18 with the new top grid (M8 and M9 2 um every 6 um; SRAM and channel straps),-688.3,-15661.1,+17.8,10 (2 short of tracks),0,not measured
r94b,lane_cluster,sign-off power alone on the main build's cluster (57.706 mW),not run,not run,not run,not run,not run,not measured
r94c,hasp_fec,sign-off ir alone on r94a (VDD 6.065% and VSS 6.282% at u_bank's single node; the clusters given 0 W),not run,not run,not run,not run,not run,not measured
r94d,hasp_fec,own IR check (make ir-spread) on r94c: passes at 1.477% (VDD) and 1.207% (VSS) against 1.7%,not run,not run,not run,not run,not run,not measured
r94e,hasp_fec,own IR check's planted fault (bumps south of y = 100 um alone): fails at 114.2%,not run,not run,not run,not run,not run,not measured
r94f,hasp_fec,routed final on ce04b4f (the new top grid),-341.2,-21614.5,-26.7,64 (39 short of tracks),0,not measured
r94g,hasp_fec,sign-off ir alone on r94f with the clusters' power of r94b in a scratch configuration (VDD 6.074% and VSS 6.299% at u_bank's single node; 9.63 mV elsewhere),not run,not run,not run,not run,not run,not measured
r94h,hasp_fec,own IR check on r94g: passes at 1.485% (VDD) and 1.135% (VSS),not run,not run,not run,not run,not run,not measured
r95a,hasp_fec,sign-off slack and electrical on the main build r93 (committed flow 784ee18; 273 slew pins; output setup -67.2),-221.4,-5089.0,+3.1,not measured,0,not measured
r95b,hasp_fec,routed final (M7 comb over C0; a BUFx24 and a BUFx12f at C0's edges on each span; spans packed on the nearest free tracks; sign-off setup -22.1 and 229 slew pins),-28.8,-112.8,+15.1,2 over the adjusted capacity (2 short of tracks),0,not measured
r95c,hasp_fec,routed final (r95b with the spans spread evenly and global route allowed to end with overflow; sign-off setup -17.4 and 171 slew pins),+0.5,0,+15.3,12 over the adjusted capacity (12 short of tracks),0,not measured
r95d,hasp_fec,routed final (r95c with BUFx8 receivers and buffers in the middle of a gcell column; lags 30 and -25 ps; sign-off setup -129.6 and 16 slew pins),-128.4,-3777.6,+16.2,30 over the adjusted capacity (24 short of tracks),0,not measured
r95e,hasp_fec,routed final (r95d with the lags of r95a; sign-off setup -30.3 and 14 slew pins; output setup met),-8.1,-8.1,+16.4,8 over the adjusted capacity (8 short of tracks),0,not measured
r95f,hasp_fec,routed final (r95e with each span's buffers moved under the column of a trial global route; sign-off setup -97.5 and 18 slew pins; not kept),-89.5,-2512.4,+9.5,15 over the adjusted capacity (14 short of tracks),0,not measured
r95g,hasp_fec,routed final (flow of r95e on ce04b4f: scan-arc views and new grid; cells over the notch scattered; sign-off setup -811.0 on 110 endpoints and 20 slew pins; output setup -181.0),-821.8,-21863.4,+14.2,71 over the adjusted capacity (71 short of tracks),0,not measured
r95h,hasp_fec,routed final (committed flow of ce04b4f without the spans; sign-off setup -297.2 on 132 endpoints and 366 slew pins; output setup -129.7 on 36),-341.2,-21614.5,-26.7,64 over the adjusted capacity (39 short of tracks),0,not measured
r93b,message_bank,routed final and abstract (r90a placement; clock tree kept from repair; sign-off setup -1.1 ps on 2 endpoints and hold +8.2; clocks check ended in a disk-full error),+4.7,0,+15.1,16865 over the adjusted capacity (0 short of tracks),0,31161 (routed)
r93h,message_bank,routed final and abstract (M5 straps at the rail ends placed the bank anew; clock tree kept from repair; sign-off VSS drop 0.429% and VDD 0.418%; m_bits_tready padded for hold at its root),-34.6,-1079.3,+15.0,11871 over the adjusted capacity (0 short of tracks),0,31498 (routed)
r93e,message_bank,routed final (r93h placement; m_bits_tready's buffer tree kept from repair; not signed off),-12.1,-27.9,+5.9,11720 over the adjusted capacity (0 short of tracks),0,31231 (routed)
r93f,message_bank,routed final and abstract (r93h placement; nets of m_bits_tready's buffer tree kept from repair; sign-off setup +3.7 ps and hold +6.1 ps; VSS drop 0.441% and VDD 0.415%; port skew 36.8 ps at SS),-8.8,-9.5,+7.5,11879 over the adjusted capacity (0 short of tracks),0,31378 (routed)
r93g,message_bank,clock tree and global route (r90a placement; cells kept off the weak rail ends in the clock tree stage left 446 hold fixes without room; stopped),-110.6 (global route),-4317.6 (global route),-0.6 (clock tree),not measured,not run,30791 (clock tree)
r96i,lane_cluster,whole sign-off on the frozen RTL (ce04b4f; SIGNOFF PASS 27 checks),+15.7,0,+8.7,not measured,0,not measured
r96j,hasp_fec,routed final on 91a1d90 (comb and fence; bank of r90a),-189.7,-2367.1,+16.4,not measured,0,not measured
r96k,hasp_fec,sign-off slack electrical constrained clocks ir routing on r96j (15 slew pins; port skew at FF 56.0 ps; IR at the bank's node only),-138.3,-1061,+17.3,not measured,0,not measured
r96m,hasp_fec,routed final on bdb8ff3 with the rebuilt bank (r93f),-64.3,-1082.9,+14.3,not measured,not measured,not measured
r96l,message_bank,whole sign-off of the rebuilt bank (bdb8ff3; 26 passed; 14 output ports over the 80 ps output slew),+3.7,0,+6.1,not measured,0,14256 (routed)
r96o,hasp_fec,sign-off slack electrical clocks on r96m (clocks pass; 8 slew pins),-20.1,-81.8,+13.8,not measured,not measured,not measured
r97a,message_bank,ECO stage on r93f's routed bank (46 output ports given a port buffer at the pin; 0 router violations),-8.8,-11.4,+7.5,not measured,0,31385 (routed)
r97b,message_bank,sign-off slack electrical clocks on r97a (slack and slews pass; clocks stopped for r97c),+4.9,0,not measured,not measured,not measured,not measured
r97c,message_bank,whole sign-off on d29eedd (SIGNOFF PASS 27 checks),+4.9,0,+5.7,not measured,0,14263 (routed)
r97d,hasp_fec,routed final on 96a4e09 with the ECO stage (bank of r97a; 50 registers later and 12 earlier),-46.3,-177.2,+7.0,not measured,0,196681 (routed)
r97e,hasp_fec,sign-off slack electrical clocks on r97d (14 slew pins; port skew of the slice 115.5 ps),-34.8,-51.2,+6.8,not measured,not measured,not measured
r97f,hasp_fec,routed final on 2b3123f (spans held to their buffers' distance; ECO stage),-15.8,-126.6,+12.8,not measured,0,196759 (routed)
r97g,hasp_fec,sign-off slack electrical clocks on r97f (1 slew pin; port skew of the slice 99.2 ps; clock slew 85.3 ps at TT),-5.4,-14.9,+12.7,not measured,not measured,not measured
r97h,hasp_fec,routed final on b79998b (r97f with three port leaves split),-15.8,-126.2,+12.2,not measured,0,196760 (routed)
r97i,hasp_fec,whole sign-off of r97h on b79998b (21 passed; DRC LVS levels routing mutants pass; failed crossings on a stale entry and clocks; open slack electrical IR goals),-5.4,-14.9,+10.6,not measured,0,not measured
r97j,hasp_fec,sign-off crossings on r97h with the stale entry gone (9459419),not measured,not measured,not measured,not measured,not measured,not measured
r97k,hasp_fec,flat timing and skew on r96i r97c r97i (hold met; 2541 register paths across levels over 30 ps of skew; worst +194.3 ps),-6.9,-25.6,met,not measured,not measured,not measured
r98a,hasp_fec,sign-off ir alone on r97h with the command's version 1.6d (6.110% VDD and 6.337% VSS at u_bank's node; the one-node model again),not measured,not measured,not measured,not measured,not measured,not measured
r98b,hasp_fec,detailed placement with the strip between the bank and the notch floor left out of the placement guide (2687 cells in the strip; stopped),-880.0,-186502.8,not measured,not measured,not measured,not measured
r98c,hasp_fec,ECO stage on r97h's placement with the slice's clock cells grouped by place and legalized before timing,-17.6,-57.0,+12.2,not measured,0,196622 (routed)
r98d,hasp_fec,ECO stage with the output slice fenced into its strip (527 cells; slice 3 ps late at SS and 58 ps early at FF),-57.8,-444.0,+11.6,not measured,0,not measured
r98e,hasp_fec,ECO stage with the slice's clock from SLVT cells balanced at SS and FF (+26.3 and -16.2 ps),-71.0,-176.4,+14.4,not measured,0,not measured
r98f,hasp_fec,ECO stage trying the start of a path whose end cannot go late enough (no room at decisions_q[3]),-71.0,-176.4,+14.4,not measured,0,not measured
r98g,hasp_fec,clock tree with clock nets and enable spans across C0 on kept M7 tracks (detailed route +1.0 ps; enable spans aside at 430 and 353 ps),+1.0,0,+13.9,not measured,0,not measured
r98h,hasp_fec,ECO stage setting the slice's delay at SS and FF on extracted wires (two chain buffers and two input hold buffers out),+2.3,0,+13.9,not measured,0,not measured
r98i,hasp_fec,routed final with enable spans and clock nets held to their cells' distance (no slew pin in the flow; slice +36.3 ps at SS and -13.4 at FF),+0.5,0,+14.2,not measured,0,not measured
r98j,hasp_fec,sign-off slack electrical clocks on r98i (clocks pass; 1 slew pin; 1 endpoint misses),-1.9,-1.9,+12.7,not measured,not measured,not measured
r98k,hasp_fec,ECO stage on r98i with a BUFx24 for an enable tree buffer over 300 ps and late registers alone off a held leaf,+11.3,0,+14.2,not measured,0,196606 (routed)
r98l,hasp_fec,sign-off slack electrical clocks on r98k (every item passes; port skew 40.5 ps at SS),+8.6,0,+12.7,not measured,not measured,not measured
r98m,hasp_fec,routed final in the main build on 1493c13 (final DEF byte for byte r98k's),+11.3,0,+14.2,1,0,196606 (routed)
r98n,hasp_fec,whole sign-off on 7102540 (stopped by the out-of-memory killer while flat timing ran beside it; lock size design crossings grid had passed),not measured,not measured,not measured,not measured,not measured,not measured
r98o,hasp_fec,flat timing and skew on r96i r97c r98l (hold met; 3 endpoints miss: m_bits_tready into the slice; 2904 register paths across levels over 30 ps of skew; worst +197.1 ps),-35.3,-57.5,met,not measured,not measured,not measured
r98p,hasp_fec,scan shift through all 32 chains and equivalence of r98m's routed netlists (both pass),not measured,not measured,not measured,not measured,not measured,not measured
r98q,hasp_fec,ECO stage counting a port path's hold against the registers' mean (four input hold buffers out; taken back),+11.3,0,-22.5,not measured,0,not measured
r98r,hasp_fec,sign-off slack electrical clocks on r98q (hold -15.1 ps at SS from m_bits_tready into the slice),+8.6,0,-15.1,not measured,not measured,not measured
r98s,hasp_fec,ECO stage keeping 130 ps of setup on port inputs into the slice as the flow's hold allows (two input hold buffers out),+11.3,0,+1.9,not measured,0,not measured
r98t,hasp_fec,sign-off slack electrical clocks on r98s (every item passes; port skew 40.5 ps at SS),+8.6,0,+8.8,not measured,not measured,not measured
r98u,hasp_fec,routed final in the main build on 1c09bdc (final DEF byte for byte r98s's),+11.3,0,+1.9,1,0,196606 (routed)
r98w,hasp_fec,flat timing and skew on r96i r97c r98t (hold met; 1 endpoint misses: m_bits_tready into the slice; 2904 register paths across levels over 30 ps of skew; worst +197.1 ps),-10.1,-10.1,met,not measured,not measured,not measured
r98v,hasp_fec,whole sign-off of r98u on 1c09bdc (SIGNOFF OPEN: 27 passed; open IR as a fault of the command and the trellis goal),+8.6,0,+8.8,not measured,0,not measured
r98x,hasp_fec,scan shift through all 32 chains and equivalence of r98u's routed netlists (both pass),not measured,not measured,not measured,not measured,not measured,not measured
r98y,all,make ci-flow in a clean clone of afde45e (23 minutes; final DEFs byte for byte r96i r97c r98u; every gate passes),not measured,not measured,not measured,not measured,0,not measured
r99,all,make signoff from a clean clone of 0e56116: flow to GDS and views in 10 minutes (final DEFs byte for byte r96i r97c r98u) and every project check (floorplan scan shift four-state spread IR hand-off pass; flat timing and skew fail as in r98w),not measured,not measured,not measured,not measured,0,not measured
r99,lane_cluster,whole sign-off in make signoff beside the bank (SIGNOFF PASS: 27 passed),+15.7,0,+8.7,not measured,0,not measured
r99,message_bank,whole sign-off in make signoff beside the cluster (SIGNOFF FAIL: rtl check's reader killed by the out-of-memory killer; 26 passed),+4.9,0,+5.7,not measured,0,not measured
r99,hasp_fec,whole sign-off in make signoff (SIGNOFF FAIL on levels alone from the bank's verdict; open IR as a fault of the command and the trellis goal),+8.6,0,+8.8,not measured,0,not measured
r99b,message_bank,whole sign-off repeated alone on r99's layout (SIGNOFF PASS: 27 passed),+4.9,0,+5.7,not measured,0,not measured
r99c,hasp_fec,whole sign-off repeated alone after r99b (SIGNOFF OPEN: 27 passed; open IR as a fault of the command and the trellis goal),+8.6,0,+8.8,not measured,0,not measured
r103a,message_bank_b,global route of revision B's bank placed on its own with revision A's chain order (chain nets 306531 um against 146205; GRT-0116 with 187 edges short of tracks; stopped),+65.7,0,not measured,110230,not run,29582 (placed)
r103b,message_bank_b,detailed placement from an incremental global placement of revision A's mapped placement (chain nets 237960 um; not routed),+48.5,0,not measured,not measured,not run,29587 (placed)
r103c,message_bank_b,global route of revision A's global placement mapped and legalized (trial route 40921 edges and -383.6 ps; hold -242 ps at posterior macro 0 after repair; stopped),-28.9,-103.9,+11.7,53523,not run,29397 (placed)
r103d,message_bank_b,global route with the macro row at revision A's distance from the south edge (GRT-0116 with 24516 edges short of tracks; taken back),+0.9,0,+5.6,77144,not run,29414 (placed)
r103e,message_bank_b,trial global route with the chains joined in revision A's order before global placement (chain nets 168739 um; revision A's trial 8005 edges and -64.7 ps),-159.1,-12389.0,not measured,42526,not run,29491 (placed)
r103f,message_bank_b,routed final and views of the committed flow (58.1% placed; equivalence with the RTL and scan shift through 6 chains pass),-141.4,-37480.8,-38.9,43521,0,31192 (routed)
r103g,hasp_fec_b,routed final and views of revision B's top on r103f's bank (1 gcell edge over in global route; equivalence with the RTL and scan shift through 32 chains pass; kept pins at revision A's coordinates),+2.2,0,-17.4,1,0,194018 (routed)
r103h,all,revision A rebuilt with revision B's flow in place (every level's DEFs from floorplan to final and LEF byte for byte r99's),+11.3,0,+1.9,1,0,not measured
r103i,message_bank_b,global and detailed route again on r103f's clock tree database with a route reserve of 0.15 in place of 0.25 (0 router violations),-130.5,-17146.3,-4.0,3597,0,31110 (routed)
r103j,message_bank_b,routed final and views of the committed flow with the reserve of 0.15 (detailed route byte for byte r103i's; equivalence and scan shift pass),-130.5,-17219.9,-4.0,3597,0,31110 (routed)
r103k,hasp_fec_b,routed final and views of revision B's top on r103j's bank after the ECO stage's fix for two trimmed hold buffers in a row (2 gcell edges over in global route; kept pins at revision A's coordinates),+13.8,0,+7.1,2,0,not measured
