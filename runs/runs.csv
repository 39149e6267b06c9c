run,date,rtl_commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
bench-1,2026-12-23,b3ddb9e,RTL bench,,,,,,,,bench_late_start.rst
bench-2,2026-12-23,44c2b16,RTL bench,,,,,,,,bench_late_start.rst
place-1,2026-12-23,44c2b16,detailed placement (3_5),-0.026,-0.158,0.024,not routed,not routed,17046,125066,first_placement.rst
