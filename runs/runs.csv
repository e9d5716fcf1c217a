run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
001_first_synthesis,2026-12-20,ca201f3,synthesis,-0.137,-5.03,,,,19851,88675,ideal clocks and fan-out wires before repair; the synthesis layout estimate meets 1.0 ns with 1 ps to spare; area includes the six macros
002_first_placement,2026-12-20,ca201f3,global placement,0.030,0.000,-0.009,,,15859,92100,SS with ideal clocks and placement parasitics; 4974 taps not counted; utilization 54.5%; hold not yet repaired
