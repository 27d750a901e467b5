run,label,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
004a,431d297 TAPS=12 pins moved by the pin placer,detailed placement,-6.458,-7029.27,-0.281,,,1658323,116134
004b,431d297 TAPS=12,detailed placement,-7.410,-9290.56,-0.273,9360,,1660321,116230
007a,14845d3 TAPS=9,detailed placement,-5.941,-4372.09,-0.285,,,1288170,84897
007b,94f2930 TAPS=9,detailed placement,-6.662,-4607.84,-0.300,,,1293079,85349
