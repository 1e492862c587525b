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
013,sign-off of run 012,-0.691,-3.224,0.030,,2600,618478
014,fill on the run 012 layout,,,,,0,
015,detailed placement,-0.022,-0.122,-0.639,,,556232
015,clock tree,0.094,0.000,0.051,,,605327
015,global route,0.008,0.000,0.051,0,,620369
015,detailed route,-0.067,-0.067,-0.062,0,0,620369
015,route ECO,0.092,0.000,0.001,0,0,621185
015,sign-off timing of route ECO,-0.621,-0.854,-0.005,,,621185
016,ECO round 2 (sign-off parasitics),0.076,0.000,0.001,0,0,621510
015,DRC of the final GDS,,,,,1,
017,route (corner parasitics),-2.475,-17.462,-0.030,0,0,
017,ECO round 3,0.215,0.000,0.022,0,0,622978
017,whole sign-off of ECO round 3,0.215,,0.022,,0,622978
017,ECO round 5,0.223,0.000,0.022,0,0,623323
017,whole sign-off of ECO round 5,0.223,,0.022,,0,623323
018,rebuild ECO round 5,0.184,0.000,0.023,0,0,624282
018,sign-off timing of rebuild,0.184,,0.023,,,624282
019,ECO round 5,0.134,0.000,0.021,0,0,630225
019,whole sign-off of ECO round 5,0.134,,0.021,,0,630225
020,clean-checkout ECO round 5,0.134,0.000,0.021,0,0,630225
020,whole sign-off with record,0.134,,0.021,,0,630225
021,clean-checkout rebuild of the release 1.0 base,0.134,0.000,0.021,0,0,630225
021,release 1.1 metal-only ECO and whole sign-off with record,0.134,,0.021,,0,630225
022,skiff_baq2 first synthesis,,,,,,627400
022,skiff_baq2 detailed placement,0.042,,,,,769785
022,skiff_baq2 global route after repair,0.100,,0.051,0,,
023,clean-checkout rebuild of releases 1.0 and 1.1 after the second part (digests equal),0.134,0.000,0.021,0,0,630225
024,skiff_baq2 synthesis with the pass register (ring check and bench of both parts),,,,,,625364
025,skiff_baq2 detailed route of run 022's layout,-1.025,-3.574,-0.044,,0,
025,skiff_baq2 ECO round 1 of run 022's layout (stopped in round 2),-0.140,-0.315,-0.015,,,
028,skiff_baq2 twiddle channel and butterfly boxes at global route (failed),,,,27953,,
026,clean-checkout rebuild of releases 1.0 and 1.1 after the shared RTL edits (digests equal),0.134,0.000,0.021,0,0,630225
027,skiff_baq2 detailed placement,0.415,0.000,,,,765867
027,skiff_baq2 global route after repair,0.101,0.000,0.050,0,,
027,skiff_baq2 detailed route,-0.532,-1.113,-0.170,,0,
027,skiff_baq2 ECO round 3 (final database),0.163,0.000,0.005,,0,856968
029,skiff_baq2 global route after repair,0.103,0.000,0.050,0,,
029,skiff_baq2 detailed route,-0.492,-8.955,-0.028,,0,
029,skiff_baq2 ECO round 3 (final database),0.191,0.000,0.040,,0,859521
030,skiff_baq2 replica lead trial B global route after repair,0.105,0.000,0.050,0,,
031,make signoff: skiff_baq release 1.1 (digests equal),0.134,0.000,0.021,,0,630225
031,make signoff: skiff_baq2 release 1.0 (final database of run 029),0.191,0.000,0.040,,0,859521
032,skiff_baq release 1.2 global route,0.050,0.000,,0,,
032,skiff_baq release 1.2 detailed route,-1.274,-1.421,0.021,,0,
032,make signoff: skiff_baq release 1.2,0.175,0.000,0.024,,0,632048
032,skiff_baq2 release 1.1 global route,0.041,0.000,,0,,
032,skiff_baq2 release 1.1 detailed route,-0.293,-1.027,-0.077,,0,
032,make signoff: skiff_baq2 release 1.1,0.166,0.000,0.042,,0,862353
033,skiff_baq detailed route,-1.274,-1.421,0.021,,0,
033,skiff_baq ECO 5,0.175,0.000,0.024,,0,
033,signoff (drc could not run): skiff_baq,0.175,0.000,0.024,,,632048
033,skiff_baq2 detailed route,-0.245,-1.278,-0.083,,0,
033,skiff_baq2 ECO 3 (no GDS),0.154,0.000,0.041,,0,
034,skiff_baq antenna stage,0.175,0.000,0.024,,,
034,skiff_baq2 antenna stage (no final GDS),0.141,0.000,0.041,,,
