run,date,source,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
place-1,2026-12-20,work tree of 86fee99 (tracker before commit),place,-8.236,-9890.7,-0.574,n/a,n/a,1080332,69111,runs/place-1.rst
place-2,2026-12-20,work tree of b973a2d (lane and register file pipelining in progress),place,-0.105,-1.523,-0.575,n/a,n/a,1237522,82622,runs/place-2.rst
place-3,2026-12-20,51414a9 (CI run on a clean clone),place,-0.212,-1.860,-0.569,n/a,n/a,1236040,80890,runs/place-3.rst
