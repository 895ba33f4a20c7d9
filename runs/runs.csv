run,commit,stage,WNS ns,TNS ns,hold WNS ns,overflow,DRC,cell area um2
trial_synthesis i=1,37816b1,synthesis,n/a,n/a,n/a,n/a,n/a,not placed
trial_synthesis i=3,37816b1,synthesis,n/a,n/a,n/a,n/a,n/a,not placed
trial_placement i=2,37816b1,placement,+0.01,0.00,-0.52 (ideal clocks),n/a,n/a,716975 (synthesized)
first_route (earlier netlist),before 2597740,route,-1.26,-278.65,-0.09,none,0,n/a
first_signoff,35d403a (RTL); 60eecda (flow),sign-off,-1.89,-74.52 (200 reported),+0.010,none,0,944466
postroute_repair,35d403a (RTL); flow/eco.tcl (now flow/postroute.tcl),repair on route,+0.148,0,+0.035,none,router 0,949050
closure_pass,35d403a (RTL); fef7675 (flow),sign-off,-0.329,-7.40,+0.069,none,0,1016124
eco_first,35d403a (RTL); fef7675 (flow); eco/eco.tcl,ECO on final (updated kit),-0.435,-11.46,+0.053,none,router 0,1019300
clean_signoff,e848b17 (RTL and flow); 82beeaa (sign-off),sign-off,+0.174,0,+0.074,none,0,1024990
eco_signoff (first stage only),e848b17 (frozen); cb7bd58 (eco/eco.tcl),ECO sign-off (updated kit),-0.078,-0.19,+0.048,none,0,1028200
eco_signoff (three stages),e848b17 (frozen); 2561d01 and 7203b3b (ECO stages),ECO sign-off (updated kit),+0.060,0,+0.048,not reported (incremental),0,1028660
release_1_0 frozen,773459c,release run (installed kit),+0.174,0,+0.074,n/a,0,1024993
release_1_0 ECO,773459c,release run (updated kit),+0.060,0,+0.048,n/a,0,1028660
release_1_0_1 frozen,69d480e,release run (installed kit),+0.174,0,+0.074,n/a,0,1024993
release_1_0_1 ECO,69d480e,release run (updated kit),+0.060,0,+0.048,n/a,0,1028660
clock_tree first build (1.0 netlist),e4f844c with an earlier flow/clock_tree.tcl,sign-off (power slack clocks electrical),-0.807,-4.58,+0.059,none,router 0,not reported
clock_tree second build (1.1 RTL),5a246b1 with the SRAM feed buffers,tree stage (placement parasitics),+0.08,0,+0.10,not routed,n/a,not reported
1.1 third build (routed),19e2ce2,route,+0.38 (extracted),0.00,+0.05,none,0,n/a
1.1 fourth build frozen (signoff),afb7ff7 stages; finished by hand from an earlier post-route result,final,+0.102,0.00,+0.065,none,0,877349
1.1 fourth build ECO (signoff),afb7ff7 stages,eco final,+0.155,0.00,+0.056,none,0,880409
1.1 Steiner-sized trial,4ac67fa,postroute,-0.008 (extracted),-0.01,+0.063,none,0,n/a
release_1_1 frozen,d4c4358 (built from 6747d76),release run (installed kit),+0.177,0.00,+0.062,none,0,880138
release_1_1 ECO,d4c4358 (built from 6747d76),release run (updated kit),+0.230,0.00,+0.049,none,0,882746
spares placement (1.1 netlist),eb8fe61,placement,not recorded,not recorded,n/a (ideal clocks),n/a,n/a,not recorded
repairs trial: filter only (die derived at 53%),2059e6e,timing repair (ideal clocks),-0.07,n/a,n/a (ideal clocks),n/a,n/a,1015830
repairs trial: pool of 14 (die derived at 53%),b09cbb2,timing repair (ideal clocks),-1.12,-7.11,n/a (ideal clocks),n/a,n/a,1196227
repairs first layout,4ab1a1b,global route (stopped in detailed routing),-1.28,-92.78,+0.01,none,n/a,1190237
repairs first layout with a pool of 7,4ab1a1b with the pool of 7,tree (stopped in detailed routing),-0.62,-5.12,+0.05,not routed,n/a,1095223
repairs second layout (loss count beside the distance),adacdf7,global route (stopped in detailed routing),-1.20,-509.47,+0.08,none,n/a,1187100
repairs third layout,644b192,global route,-1.34,-354.97,+0.08,none,n/a,n/a
repairs third layout frozen (signoff),644b192 (judged at 445d0b0),make signoff run (installed kit),-0.929,-11.64,+0.054,none,0,1248549
repairs third layout ECO (signoff),644b192 (judged at 7117b5f),make signoff run (updated kit),-0.933,-23.63,+0.045,none,0,1256700
repairs fourth layout,bb477a5,tree stage,-0.21,-0.40,+0.05,n/a,n/a,n/a
repairs fourth layout,bb477a5,global route,-0.99,-26.40,+0.08,none,n/a,n/a
repairs fourth layout,bb477a5 (post-route stage of dcbd4f8),post-route (extracted as at sign-off),+0.133,0.00,+0.034,none,0,n/a
repairs fifth layout (shift clamps; stopped),fdc05b0,tree stage,-0.24,-0.88,+0.05,n/a,n/a,n/a
repairs fifth layout (shift clamps; stopped),fdc05b0,global route,-1.36,-52.83,-0.08,none,n/a,n/a
repairs fifth layout (shift clamps; stopped),fdc05b0 (post-route stage of dcbd4f8),post-route (extracted as at sign-off),-0.202,-0.54,+0.052,none,0,n/a
repairs fourth layout frozen (signoff),bb477a5 with dcbd4f8's flow (judged at 3110a51),make signoff run (installed kit),+0.133,0.00,+0.034,none,0,1225981
repairs fourth layout ECO (signoff),bb477a5 with dcbd4f8's flow (judged at 96d9b5d),make signoff run (updated kit),-0.062,-0.218,+0.012,none,0,1231675
repairs fourth layout ECO repair trial (sizing and pin swaps; 0.1 ns margin),96d9b5d's routed ECO database with a trial stage script,ECO repair stage (extracted with the updated kit's rules),+0.023,0.00,+0.014,none,0,n/a
repairs fourth layout ECO repair trial (sizing only; 0.15 ns margin),96d9b5d's routed ECO database with a trial stage script,ECO repair stage (extracted with the updated kit's rules),+0.094,0.00,+0.012,none,0,n/a
repairs fourth layout ECO with sizing (signoff),bb477a5 with dcbd4f8's flow and d1e760d's ECO repair (judged at 6d7e654),make signoff run (updated kit),+0.094,0.00,+0.012,none,0,1231753
record port charge first placement (no head bit),53ce257,clock tree (flow log),-0.73,-227.91,+0.05,n/a,n/a,n/a
record port charge fifth layout,5ee4a81,placement repair (flow log),-0.50,-8.88,n/a,n/a,n/a,n/a
record port charge fifth layout,5ee4a81,clock tree (flow log),-0.36,-5.65,+0.05,n/a,n/a,n/a
record port charge fifth layout,5ee4a81,routed and extracted (flow log),-0.77,-1.34,-0.17,none,0,n/a
record port charge fifth layout,5ee4a81,post-route stage (extracted as at sign-off),-0.262,-1.68,+0.051,none,0,n/a
record port charge fifth layout (signoff),5ee4a81 (judged at 09baab1),make signoff run,-0.262,-1.68,+0.035,none,0,1410600
record port charge fifth layout ECO,5ee4a81,ECO repair stage (extracted with the updated kit's rules),-0.379,-6.25,+0.056,none,0,n/a
clock delays fifth layout,1ca9177,clock-delay stage (extracted as at sign-off),+0.092,0.00,+0.052,none,0,n/a
clock delays fifth layout (signoff),1ca9177,make signoff run (frozen database),+0.092,0.00,+0.035,none,0,1411311
clock delays fifth layout ECO,9ac06ca,ECO repair stage (extracted with the updated kit's rules),+0.074,0.00,+0.048,none,0,n/a
clock delays fifth layout (signoff),9ac06ca,make signoff run (frozen database),+0.092,0.00,+0.035,none,0,1411311
clock delays fifth layout ECO (signoff),9ac06ca,make signoff run (ECO database),+0.074,0.00,+0.048,none,0,1424955
sram diodes fifth layout,6466bff,diode stage (extracted as at sign-off),+0.064,0.00,+0.049,none,0,n/a
sram diodes fifth layout larger drivers,4045354,diode stage run alone (extracted as at sign-off),+0.088,0.00,+0.052,none,0,n/a
sram diodes fifth layout (signoff),282ebbc,make signoff run (frozen database),+0.088,0.00,+0.035,none,0,1414813
sram diodes fifth layout ECO (signoff),282ebbc,make signoff run (ECO database),+0.061,0.00,+0.005,none,0,1429510
