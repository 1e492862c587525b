run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,synthesis,,,,,,621300
002,detailed placement,0.150,0.000,-0.002,,,794843
003,detailed placement,-9.095,-44.370,-0.636,,,746546
004,synthesis,,,,,,455700
005,detailed placement,0.062,0.000,-0.637,,,746341
006,detailed placement,0.058,0.000,-0.624,607,,556476
007,detailed placement,0.838,0.000,-0.641,52,,554807
008,clock tree,0.480,0.000,0.013,,,602375
009,global route,0.156,0.000,-0.007,0,,617682
010,detailed route,-1.899,-17.815,-0.023,0,0,617682
010,route ECO,0.007,0.000,0.019,0,0,617990
012,sign-off of run 010,-0.603,-6.629,0.032,0,0,617990
012,ECO round 2 (sign-off),-0.691,-3.224,,0,0,618478
