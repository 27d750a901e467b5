run,label,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,threads
004a,431d297 TAPS=12 pins moved by the pin placer,detailed placement,-6.458,-7029.27,-0.281,,,1658323,116134,
004b,431d297 TAPS=12,detailed placement,-7.410,-9290.56,-0.273,9360,,1660321,116230,
007a,14845d3 TAPS=9,detailed placement,-5.941,-4372.09,-0.285,,,1288170,84897,
007b,94f2930 TAPS=9,detailed placement,-6.662,-4607.84,-0.300,,,1293079,85349,
008a,b5b3f0d TAPS=9 ABC area script,detailed placement,-5.850,-4179.55,-0.263,,,1290214,85031,
008b,b5b3f0d TAPS=9 ABC speed script,detailed placement,-5.705,-3733.73,-0.284,,,1365955,82667,
009,8981cf0 TAPS=9 RTL timing fixes,detailed placement,-4.573,-2310.68,-0.267,,,1348039,80614,
010,67e3604 TAPS=9 setup repair after placement (CI run),detailed placement,-2.841,-759.64,-0.266,,,1353824,81133,
011a,9b6f8fb TAPS=9 synthesis without Yosys's own ABC pass,detailed placement,-2.392,-942.44,-0.280,,,1373292,82371,
011b,c3cf24f clock tree with bounded setup repair and hold repair,clock tree,-1.981,-971.75,0.000,,,1522987,86871,
011c,a2a37b5 global-route reserves 0.65/0.5/0.15,global route (failed on overflow),,,,9955,,,,
011d,e5b63ca reserves 0.5/0.3/0.15 and congestion allowed,global route (stopped in incremental routing),,,,4753,,,,
012a,8c2bc6e RTL of run 011 on open SRAM channels and a 2720 um die,detailed placement,-1.419,-178.97,-0.283,,,1379071,82982,
012a,8c2bc6e RTL of run 011 on open SRAM channels and a 2720 um die,clock tree,-1.551,-306.10,0.017,,,1534984,87704,
012a,8c2bc6e RTL of run 011 on open SRAM channels and a 2720 um die,global route,-1.508,-829.06,-0.060,0,,1545272,88429,
012b,d17a5e2 second pipeline cut (latency 24) and channel front rework,detailed placement,-0.459,-3.52,-0.266,,,1480505,77775,
012c,1bff0e6 merged design through CI (make test),detailed placement,-0.544,-4.81,-0.271,,,1481895,77689,
012a,8c2bc6e RTL of run 011 on open SRAM channels and a 2720 um die,detailed route (0 violations; antenna repair not finished),,,,0,0,,,
012d,4ef93c7 repair after placement bounded at 1600 moves (CI run),detailed placement,-0.191,-1.62,-0.271,,,1481646,77678,
013a,fb40b9f width 2760,floorplan (failed in pdngen: PDN-0179),,,,,,,,
013b,fb40b9f width 2800,detailed placement,-0.173,-1.70,-0.282,,,1483889,77870,
013b,fb40b9f width 2800,clock tree,-0.525,-48.48,0.034,,,1652323,82836,
013b,fb40b9f width 2800,global route,-0.760,-66.79,-0.010,0,,1663669,83609,
013c,33eb4de test_mode held in the flow view and SRAM captures at their pins,detailed placement,-0.017,-0.05,-0.270,,,1479928,77523,
013c,33eb4de test_mode held in the flow view and SRAM captures at their pins,clock tree,-0.372,-10.67,0.041,,,1646806,82474,
013c,33eb4de test_mode held in the flow view and SRAM captures at their pins,global route,-0.713,-15.58,-0.005,0,,1657035,83301,
014a,8cc34be third pipeline cut (latency 19),detailed placement,-0.273,-3.17,-0.271,,,1435490,79917,
014b,c93f507 third cut: 3s at s3 and sums split 13/9/9,detailed placement,-0.049,-0.25,-0.272,,,1424010,77793,
014c,3912817 third cut: s5 remainder picked in s6,detailed placement,-0.282,-7.71,-0.289,,,1430542,78237,
014d,be3b8c2 third cut: every remainder picked in the next stage,detailed placement,-0.236,-2.97,-0.286,,,1436217,78114,
014e,3418296 third cut: burst test at s7 from s6 compares (stage spread 0.772 ns),detailed placement,-0.043,-0.08,-0.291,,,1429803,77577,
014e,3418296 third cut: burst test at s7 from s6 compares (stage spread 1.035 ns),clock tree,-0.488,-46.11,0.016,,,1588003,82222,
014e,3418296 third cut: burst test at s7 from s6 compares (stage spread 0.714 ns),global route,-0.737,-69.34,-0.017,0,,1598581,82951,
013c,3beec42 test_mode held in the flow view and SRAM captures at their pins,final database after the routed-database ECO (flow's extraction),-0.483,-2.99,0.039,0,0,1659033,83527,
013c,921f509 sign-off configuration,sign-off (slow corner at maximum RC),-0.761,-21.22,,,,1659033,83527,
014f,879c16e third cut through CI from a clean clone (make test),detailed placement,-0.047,-0.46,-0.277,,,1428831,77509,
015a,e202ddd third cut at width 2760 with the fixes of 013c,detailed placement,-0.064,-0.40,-0.292,,,1433510,77449,
015a,e202ddd third cut at width 2760 with the fixes of 013c,clock tree,-0.428,-16.51,0.050,,,1597831,82471,
015a,e202ddd third cut at width 2760 with the fixes of 013c,global route,-0.402,-11.73,0.030,0,,1603369,82939,
015a,e202ddd third cut at width 2760 with the fixes of 013c,detailed route and four antenna rounds,,,,,0,,,
015a,4c5fd27 routed-database ECO on SPEF scaled to maximum RC,ECO before (slow corner at maximum RC),-0.972,-70.53,-0.092,,,,,
015a,4c5fd27 routed-database ECO on SPEF scaled to maximum RC,ECO after (repaired database extracted),-0.796,,0.043,,0,,,
015a,4c5fd27 final database,final database (flow's nominal extraction),-0.409,-3.75,0.044,0,0,1605710,83112,
015b,e202ddd with single-load rebuffer chains removed after the tree (26 cells),global route,-0.473,-10.13,0.050,0,,1602709,82931,
015c,e202ddd with timing-driven global placement (GPL_TIMING_DRIVEN=1),global route,-0.306,-3.72,0.050,0,,1589322,82269,
015a,e202ddd (ECO 4c5fd27) sign-off configuration,sign-off (slow corner at maximum RC),-0.826,-16.85,-0.138,,0,1605710,83112,
015c,e202ddd with timing-driven global placement (the settings of 3dd5ce4),ECO before (slow corner at maximum RC),-0.175,,-0.118,,,,,
015c,4c5fd27 ECO with timing-driven global placement,ECO after (repaired database extracted),-0.019,,0.031,,0,,,
015c,3dd5ce4 final database,final database (flow's nominal extraction),0.078,0.00,0.035,0,0,1591385,82437,
015c,3dd5ce4 sign-off configuration,sign-off (slow corner at maximum RC),-0.037,-0.04,-0.161,,0,1591385,82437,
016a,4e9fc15 SRAM clock pins early; repair margins,detailed placement,0.044,0.00,-0.293,,,1433104,77371,
016a,4e9fc15 SRAM clock pins early; repair margins,clock tree,-0.073,-0.50,0.051,,,1582737,81638,
016a,4e9fc15 SRAM clock pins early; repair margins,global route,-0.244,-2.01,0.050,0,,1586691,82028,
016a,5d37241 ECO margin 0.2 ns,ECO after (repaired database extracted),0.069,,0.003,,0,,,
016a,5d37241 ECO margin 0.2 ns,final database (flow's nominal extraction),0.361,0.00,0.047,0,0,1588391,82158,
016a,5d37241 ECO margin 0.2 ns,sign-off (slow corner at maximum RC),0.046,,0.046,,0,1588391,82158,
016b,016a's placement with clock buffers moved beside their sinks,clock tree,-0.074,-0.51,0.050,,,1582589,81636,
016b,016a's placement with clock buffers moved beside their sinks,global route,-0.251,-2.11,0.049,0,,1586236,82008,
016b,016a's placement with clock buffers moved beside their sinks,ECO after (repaired database extracted),-0.037,,0.043,,0,,,
016b,016a's placement with clock buffers moved beside their sinks,final database (flow's nominal extraction),0.268,0.00,0.027,0,0,1587894,82124,
016b,016a's placement with clock buffers moved beside their sinks,sign-off (slow corner at maximum RC; slack clocks electrical only),-0.060,-0.15,0.030,,,1587894,82124,
016a2,e9238ab second ECO with the load step,ECO after (repaired database extracted),0.069,,0.035,,0,,,
016a2,e9238ab second ECO with the load step,final database (flow's nominal extraction),0.361,0.00,0.046,0,0,1588416,82156,
016b2,e9991b5 second ECO with the load step and margin 0.4 ns,ECO after (repaired database extracted),0.243,,0.043,,0,,,
016b2,e9991b5 second ECO with the load step and margin 0.4 ns,final database (flow's nominal extraction),0.399,0.00,0.028,0,0,1588015,82124,
016b2,e9991b5 second ECO with the load step and margin 0.4 ns,sign-off (slow corner at maximum RC),0.223,,0.030,,0,1588015,82124,
017,fb7ea74 clean make signoff,routed before ECO (extracted at maximum RC),-0.259,,-0.022,,,,,8
017,fb7ea74 clean make signoff,ECO after (repaired database extracted),0.243,,0.033,,0,,,8
017,fb7ea74 clean make signoff,sign-off (slow corner at maximum RC),0.223,,0.030,,0,1588015,82124,8
018,4430f4c clean make signoff,global route (estimate at maximum RC; judging run on 016b's floorplan),-0.264,-0.67,0.049,0,,1594774,82514,8
018,4430f4c clean make signoff,routed before ECO (extracted at maximum RC),0.183,,0.002,,,,,8
018,4430f4c clean make signoff,ECO after (repaired database extracted),0.396,,0.062,,0,,,8
018,4430f4c clean make signoff,sign-off (slow corner at maximum RC; record check failed),0.388,,0.059,,0,1601047,82930,8
019,5181b43 clean make signoff (pass of record),routed before ECO (extracted at maximum RC),0.183,,0.002,,,,,8
019,5181b43 clean make signoff (pass of record),ECO after (repaired database extracted),0.396,,0.062,,0,,,8
019,5181b43 clean make signoff (pass of record),sign-off (slow corner at maximum RC),0.388,,0.059,,0,1601047,82930,8
020,92b46a0 release 1.0 rebuilt (synthesis and placement; same checksums as run 019),detailed placement,-0.112,-1.02,-0.288,,,1436441,77586,8
021,fd61b1f release 1.1 (latency 18; divider result straight into the lane),detailed placement,-0.188,-0.74,-0.295,,,1429214,77643,8
021,fd61b1f release 1.1 (latency 18; divider result straight into the lane),global route (estimate at maximum RC; stage spread 0.677 ns),-0.277,-2.47,0.050,0,,1586479,82643,8
021,fd61b1f release 1.1 (latency 18; divider result straight into the lane),routed before ECO (extracted at maximum RC),0.375,,-0.013,,,,,8
021,fd61b1f release 1.1 (latency 18; divider result straight into the lane),ECO after (repaired database extracted),0.426,,0.066,,0,,,8
021,fd61b1f release 1.1 (latency 18; divider result straight into the lane),sign-off (slow corner at maximum RC; clocks failed on one pin's slew at typical),0.416,,0.073,,0,1592121,83027,8
022,8ab39ee release 1.1 rebuilt (same flow inputs as run 021),global route (estimate at maximum RC; stage spread 0.677 ns),-0.277,-2.47,0.050,0,,1586479,82643,8
022,8ab39ee release 1.1 rebuilt (same flow inputs as run 021),ECO after (repaired database extracted),0.426,,0.066,,0,,,8
022,3e476ea release 1.1 clock round (one flop onto a leaf net),clock round (extracted at maximum RC),0.425,,0.071,,0,,,8
022,d3f449d release 1.1 pass of record,sign-off (slow corner at maximum RC; SIGNOFF PASS),0.415,,0.074,,0,1592121,83027,8
