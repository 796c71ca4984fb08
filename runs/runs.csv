run,date,source,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
place-1,2026-12-20,work tree of 86fee99 (tracker before commit),place,-8.236,-9890.7,-0.574,n/a,n/a,1080332,69111,runs/place-1.rst
place-2,2026-12-20,work tree of b973a2d (lane and register file pipelining in progress),place,-0.105,-1.523,-0.575,n/a,n/a,1237522,82622,runs/place-2.rst
place-3,2026-12-20,51414a9 (CI run on a clean clone),place,-0.212,-1.860,-0.569,n/a,n/a,1236040,80890,runs/place-3.rst
route-1,2026-12-20,development tree of a5cee46 (frozen RTL; route stage of that commit; sign-off on the routed database without ECO),route,-0.820,-61.05,-0.036,0,0,1583719,97384,runs/route-1.rst
signoff-1,2026-12-21,make signoff on a clean clone (19c9ac8 to 4e0e2a8 pulled before each changed stage; sign-off not finished),final,-0.416,-4.275,met,0,n/a,n/a,n/a,runs/signoff-1.rst
signoff-2,2026-12-21,make signoff --record on a clean clone of 617a651 (its build folder kept run signoff-1's stages up to the ECO; their inputs are unchanged),final,0.045,0.000,0.062,0,0,1587618,97664,runs/signoff-2.rst
closure-1,2026-12-21,work tree of 617a651 with load buffers on violators only (closure rounds from the ECO of signoff-1 in a separate build folder; sign-off electrical slack placement antenna routing lvs only),final,0.056,0.000,0.062,0,n/a,1587600,n/a,runs/closure-1.rst
place-4,2026-12-21,development tree of 76f4495 (RTL with the shared pool; fixed outline; placement -0.296 and tree -0.057 ns in the record; three earlier placements of c6cc5ee to 46e3b94),global_route,-0.616,-18.386,-0.048,0,n/a,1890496,119879,runs/place-4.rst
place-5,2026-12-21,development tree of 7283b53 (RTL cbc34e6; RAM read registers at their pins; buffering in placement repair; stages to stitching reused and equal to a clean clone's),global_route,-1.778,-76.158,-0.062,0,n/a,1960875,123907,runs/place-5.rst
route-2,2026-12-21,development tree of 045e86e (database of run place-5; trunks routed first with pin access over all layers; extraction scaled as sign-off scales it),route,-2.779,-204.449,-0.218,0,0,1960875,123907,runs/route-2.rst
place-6,2026-12-21,separate folder from run place-5's scan-stitched database (electrical repair splits wires over 500 um in placement and tree),global_route,-0.960,-75.939,-0.080,0,n/a,n/a,n/a,runs/route-2.rst
route-2-closure1,2026-12-21,development tree of 045e86e to 99e27e4 (first closure round on run route-2's ECO database; extraction scaled as sign-off scales it),closure1,-0.308,-0.967,0.060,0,0,n/a,n/a,runs/route-2.rst
route-2-final,2026-12-22,route-2's chain after its second closure round (closure rounds of 99e27e4; signoff run -j 4 in a separate folder; flow settings changed since),final,-0.377,-0.377,0.060,0,0,1971928,124621,runs/route-2.rst
route-3,2026-12-22,separate folder from run place-6's database (electrical repair splits wires over 500 um; route stage of 045e86e; extraction scaled as sign-off scales it),route,-2.167,-160.389,-0.156,0,0,n/a,n/a,runs/route-3.rst
route-3-closure1,2026-12-22,closure round 1 of d2d23e7 on run route-3's routed database (11,398 s; extraction scaled as sign-off scales it),closure1,-0.557,-2.133,0.045,0,0,n/a,n/a,runs/route-3.rst
route-4,2026-12-22,make gds from the committed files of 16ac535 on a new machine (RTL cbc34e6; 8 threads; repeat of place-6 and route-3),global_route,-0.960,-75.939,-0.080,0,n/a,n/a,n/a,runs/route-4.rst
route-4-route,2026-12-22,route stage of run route-4 (16ac535 on a new machine; 8 threads; extraction scaled as sign-off scales it),route,-2.167,-160.389,-0.156,0,0,n/a,n/a,runs/route-4.rst
route-5,2026-12-22,make build/flow/route.spef from the committed files of 8fb5ce3 on a new machine (8 threads; repeat of route-4),route,-2.167,-160.389,-0.156,0,0,n/a,n/a,runs/route-5.rst
route-5-A,2026-12-22,route-5's tree with repair on the global routes (4 threads; separate folder),global_route,-0.008,-0.015,0.025,0,n/a,n/a,n/a,runs/route-5.rst
route-6,2026-12-22,make gds from 9c271b4 (repair on the global routes; slews to 40% of the limit before routing; 8 threads),global_route,-0.027,-0.057,0.024,0,n/a,n/a,122898,runs/route-6.rst
route-6-route,2026-12-22,route stage of run route-6 (extraction scaled as sign-off scales it),route,-0.927,-45.490,-0.067,0,0,n/a,n/a,runs/route-6.rst
route-6-closure2,2026-12-22,closure rounds 1 and 2 of 9c271b4 on run route-6 (changed nets routed with every other net held),closure2,0.075,0.000,0.044,0,0,n/a,n/a,runs/route-6.rst
signoff-3,2026-12-22,signoff run --record on run route-6's final database (trunk stage stopped; its fallback of fa3f0d7 and the final stage run by hand),final,0.0746,0.000,0.0332,0,91,2032630,n/a,runs/signoff-3.rst
route-7,2026-12-23,make signoff from a clean clone of 7d5b1ec fast-forwarded to 854fb98 a292105 and 9aa28c7 at restarts (8 threads),route,-0.927,-45.490,-0.067,0,0,n/a,n/a,runs/route-7.rst
route-7-closure3,2026-12-23,closure rounds of 854fb98 on run route-7 (neighbours of a kept marker routed too),closure3,-0.040,-0.040,-0.047,0,0,n/a,n/a,runs/route-7.rst
route-7-final,2026-12-23,trunk stage of a292105 and ECO stage of 9aa28c7 on run route-7 (two nets left without wire),final,-0.001,-0.001,-0.045,0,0,n/a,n/a,runs/route-7.rst
route-7-ecofix,2026-12-23,ECO stage of the commit after 9aa28c7 on run route-7's trunk-stage database (folder of its own),eco,-0.0014,-0.0014,0.044,0,0,n/a,n/a,runs/route-7.rst
signoff-4,2026-12-23,release run: signoff run --record in make signoff on run route-7's final database (clone at 9aa28c7),final,-0.001368,-0.001,-0.187298,0,0,2033345,103500,runs/signoff-4.rst
route-7-ecosize,2026-12-23,ECO stage of 46f6ad5 (sizing only) on run route-7's trunk-stage database (folder of its own),eco,0.155,0.000,0.044,0,0,n/a,n/a,runs/route-7.rst
synth-abc-base,2026-12-23,synthesis of 46f6ad5 without the per-module copy (platform area script),synth,0.279,n/a,n/a,n/a,n/a,n/a,103567,runs/synth-abc.rst
synth-abc-default,2026-12-23,same with Yosys's own ABC script (the flow's from the next commit),synth,1.172,n/a,n/a,n/a,n/a,n/a,86611,runs/synth-abc.rst
route-8,2026-12-23,make signoff from a clean clone of 814c6ed fast-forwarded to 46f6ad5 before the ECO stage (8 threads; area-script netlist),route,-0.927,-45.490,-0.067,0,0,n/a,n/a,runs/route-8.rst
route-8-closure2,2026-12-23,closure round 2 of run route-8 (nets without wire routed too),closure2,0.090,0.000,0.044,0,0,n/a,n/a,runs/route-8.rst
route-8-final,2026-12-23,trunk stage and ECO (passed on) of run route-8,final,0.091,0.000,0.033,0,0,n/a,n/a,runs/route-8.rst
signoff-5,2026-12-23,signoff run --record in make signoff on run route-8 (files of 46f6ad5; FAIL on four stale pending rows; size open),final,0.090973,0.000,0.033199,0,0,2032618,103500,runs/signoff-5.rst
route-9,2026-12-23,make signoff from a clean clone of 011a79b (8 threads; Yosys ABC script); ECO and later stages again at d2e594e,route,-0.598,-14.357,-0.073,0,0,n/a,n/a,runs/route-9.rst
route-9-closure2,2026-12-23,closure round 2 of run route-9,closure2,0.073,0.000,0.055,0,0,n/a,n/a,runs/route-9.rst
route-9-final,2026-12-23,ECO of d2e594e on route-9 (five port registers moved up the clock tree),final,0.073,0.000,0.049,0,0,n/a,n/a,runs/route-9.rst
signoff-6-first,2026-12-23,first sign-off of route-9 at 011a79b (FAIL: port skew 0.51088 ns of 0.5),final,0.072718,0.000,0.033174,0,0,1994860,86308,runs/route-9.rst
signoff-6,2026-12-23,release run: signoff run --record on route-9's final database (files of d2e594e); SIGNOFF PASS,final,0.072718,0.000,0.048902,0,0,1995546,86308,runs/signoff-6.rst
route-10,2026-12-23,make signoff from a clean clone of 821c5b0 (8 threads; one commit; every database equal to route-9's),final,0.073,0.000,0.049,0,0,n/a,n/a,runs/signoff-7.rst
signoff-7,2026-12-23,release run: signoff run --record in make signoff of 821c5b0 on run route-10; SIGNOFF PASS,final,0.072718,0.000,0.048876,0,0,1995546,86308,runs/signoff-7.rst
route-11,2026-12-23,flow of cb9404d and 949b14f at the outline of cbc34e6 (8 threads; development tree),route,-0.810,-18.637,-0.067,0,2,n/a,n/a,runs/route-11.rst
route-11-closure2,2026-12-23,closure round 2 of run route-11,closure2,0.131,0.000,0.021,0,0,n/a,n/a,runs/route-11.rst
route-11-trunks,2026-12-23,trunk stage of run route-11 (FAIL: 3 markers on two trunks; fallback on every layer leaves 24.3 um off Metal4/5),trunks,n/a,n/a,n/a,0,3,n/a,n/a,runs/route-11.rst
route-12,2026-12-23,make signoff from a clean clone of f349d9b (8 threads); trunk stage and later at d33b543,final,0.029,0.000,0.062,0,0,n/a,n/a,runs/route-12.rst
signoff-8,2026-12-24,signoff run --record in make signoff on run route-12; SIGNOFF PASS but the rules check fails (trunks 99.931% on Metal4/5),final,0.029083,0.000,0.055911,0,0,1981646,86308,runs/route-12.rst
route-12-trunks2,2026-12-24,trunk stage of 3438735 on a copy of route-12's closure3 database (4 threads); fallback at 20 um clean,trunks,0.019,0.000,0.047,0,0,n/a,n/a,runs/route-12.rst
route-13,2026-12-24,make signoff from a clean clone of 3438735 (8 threads) to the ECO; reserved-track stage and later at fa4a0d6 in the same folder,final,0.135,0.000,0.037,0,0,n/a,n/a,runs/route-13.rst
signoff-9,2026-12-24,signoff run --record in make signoff of 3438735 on run route-13 before the reserved-track stage; SIGNOFF FAIL (routing: net20469 shorts with two reserved-track obstructions),final,0.135042,0.000,0.037412,0,2,1982301,86308,runs/route-13.rst
signoff-10,2026-12-24,signoff run --record in make signoff at fa4a0d6 on run route-13 (stages to the ECO from 3438735); SIGNOFF PASS with every own check,final,0.135042,0.000,0.037412,0,0,1982306,86308,runs/route-13.rst
route-14,2026-12-24,make signoff from a clean clone of 99289fc (8 threads); stopped in closure round 2 when the RTL changed,closure1,-0.120,-0.250,0.019,0,n/a,n/a,n/a,runs/route-14.rst
place-7,2026-12-24,make place and global_route from a clean clone of 768213e (RTL 5f65b88; 8 threads),global_route,-0.097,-0.262,0.031,0,n/a,3583983,105013,runs/place-7.rst
route-15,2026-12-25,make signoff from a clean clone of 98f982e (12 threads),route,-0.497,-2.815,-0.055,0,0,n/a,n/a,runs/route-15.rst
route-15-closure1,2026-12-25,closure round 1 of run route-15 (rounds 2 and 3 unchanged),closure1,0.152,0.000,0.041,0,0,n/a,n/a,runs/route-15.rst
route-15-final,2026-12-25,trunk stage without fallback and ECO passed on of run route-15,final,0.122,0.000,0.027,0,0,n/a,n/a,runs/route-15.rst
signoff-11,2026-12-25,release run: signoff run --record in make signoff of 98f982e on run route-15; SIGNOFF PASS with every own check,final,0.122064,0.000,0.026582,0,0,2010949,87519,runs/route-15.rst
route-16,2026-12-25,make gds from a clean clone of 506759f (12 threads),route,-0.493,-4.961,-0.050,0,0,n/a,n/a,runs/route-16.rst
route-16-closure1,2026-12-25,closure round 1 of run route-16 (rounds 2 and 3 unchanged),closure1,0.071,0.000,0.012,0,0,n/a,n/a,runs/route-16.rst
route-16-trunks,2026-12-25,trunk stage without fallback of run route-16; best routed database of 506759f,trunks,0.075,0.000,0.023,0,0,n/a,n/a,runs/route-16.rst
route-16-eco,2026-12-25,ECO stage of run route-16: hold repair to +0.057 ns; routing left one Metal1 short (VSS and net30638); run stopped,eco,0.075,0.000,0.057,0,1,n/a,n/a,runs/route-16.rst
route-17,2026-12-26,make gds of 3357aef with the flow of d142b63 from an empty folder (12 threads),route,-0.456,-6.072,-0.091,0,0,n/a,n/a,runs/route-17.rst
route-17-closure1,2026-12-26,closure round 1 of run route-17 (rounds 2 and 3 unchanged),closure1,0.111,0.000,0.027,0,0,n/a,n/a,runs/route-17.rst
route-17-trunks,2026-12-26,trunk stage of run route-17 with the fallback at 20 um (136 nets),trunks,0.096,0.000,0.027,0,0,n/a,n/a,runs/route-17.rst
route-17-final,2026-12-26,ECO (hold +0.027 to +0.041 ns on estimates; 37 nets routed clean) and final stage of run route-17,final,0.096,0.000,0.027,0,0,n/a,n/a,runs/route-17.rst
signoff-12,2026-12-26,make signoff --record of 3357aef on run route-17; SIGNOFF PASS (29 checks) with every own check and the hand-off views; integration notes not renewed,final,0.095793,0.000,0.026821,0,0,1999050,87104,runs/route-17.rst
