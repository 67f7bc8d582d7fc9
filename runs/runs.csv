run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cells,core area (um2),record
r01,tbu_slice,synthesis at 4 8 and 12 trackers,-62 (estimate),n/a,n/a,n/a,n/a,42513,n/a,r01_first_synthesis.rst
r02,tbu_slice,synthesis with clock gates,-59 (estimate),n/a,n/a,n/a,n/a,34839,n/a,r02_clock_gates.rst
r03,tbu_slice,global and detailed placement,+25,0,not run,not run,not run,34839,23393,r03_first_placement.rst
r03,colfax_tbu,global and detailed placement,-192,-14503,not run,not run,not run,9895,127690,r03_first_placement.rst
