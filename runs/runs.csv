run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,synthesis,,,,,,621300
002,detailed placement,0.150,0.000,-0.002,,,794843
003,detailed placement,-9.095,-44.370,-0.636,,,746546
004,synthesis,,,,,,455700
005,detailed placement,0.062,0.000,-0.637,,,746341
006,detailed placement,0.058,0.000,-0.624,607,,556476
007,detailed placement,0.838,0.000,-0.641,52,,554807
