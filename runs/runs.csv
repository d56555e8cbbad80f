run,stage,banks,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
001,synth,8,7,0,,,,41397,110600,40affbc+,slack by synthesis's estimate; RTL still changing
001,synth,6,3,0,,,,31289,84234,40affbc+,slack by synthesis's estimate
002,place,8,56.1,0.0,,,,45405,131835,40affbc+,ideal clocks; 5% OCV; 30 ps uncertainty
003,place,8,52.1,0.0,,,,45199,128704,40affbc+,netlist of 110573 cells; default repair price
003,place,8,80.9,0.0,,,,45245,129718,40affbc+,repair price 20; placement margin met
003,cts,8,-81.5,,-167.6,,,,,40affbc+,trial on run 002 placement; hold repair stalled and stopped
004,synth,5,9,0,,,,26302,70974,ad95ea3,slack by synthesis's estimate
004,place,5,108.9,0.0,,,,28671,80486,ad95ea3,ideal clocks; 87314 placed instances with taps and macros
005,cts,5,5.5,0.0,10.0,,,29459,89115,ad95ea3,SRAM clocks behind own buffers; 10612 hold buffers
006,cts,5,13.3,0.0,10.3,,,28991,83808,275d1ed+,chains in tree order; SRAM clocks two stages above the leaves; 2450 hold buffers; hold repair spent setup
006,cts,5,52.8,0.0,10.3,,,28992,83817,275d1ed+,hold repair keeps the 40 ps setup margin; 2450 hold buffers
007,grt,5,26.2,0.0,10.4,688,,,,275d1ed+,overflow in tracks over the cut capacity; 0 over the track count
007,route,5,26.2,0.0,10.4,688,,,,275d1ed+,stopped: DRT-0073 on 955 context-file pins off the M4 tracks
007,route,5,26.2,0.0,10.4,688,38,,,275d1ed+,context files on tracks; SRAM obstructions 14 nm apart and rows abutting
007,cts,5,40.9,0.0,11.7,,,28983,83637,275d1ed+,rows 0.096 um apart and SRAMs abutting; 2013 hold buffers
007,grt,5,62.1,0.0,10.9,433,,,,275d1ed+,584 hold buffers at global route
007,route,5,62.1,0.0,10.9,433,0,,,275d1ed+,detailed route 40 s; 445 uncounted markers against the M7 blockages
008,extract,5,67.4,0.0,11.9,,0,,,275d1ed+,func before the ECO; shift hold -37.1 ps at SS
008,final,5,34.4,0.0,13.8,433,0,29121,84896,275d1ed+,shift-mode ECO with 231 hold buffers; 91292 instances with taps and macros
008,signoff,5,34.4,0.0,13.8,433,0,29121,84896,fbc8d4f,26 checks passed; failed ir and electrical (58 scan-enable slews); slack 36 of 36
009,final,5,45.2,0.0,14.0,,0,,,fbc8d4f+,scan_en tree frozen after placement: scan-enable slew 796 ps; taken back
010,grt,5,,,,489,,,,fbc8d4f+,477 gcell edges over the reduced capacity; five stacks at each macro crossing
010,final,5,65.3,0.0,14.1,489,0,29204,86545,fbc8d4f+,shift-mode ECO with 511 hold buffers; scan_en repaired with the case lifted
010,signoff,5,75.7,0.0,13.1,,0,,,fbc8d4f+,partial run; ir 1.67% VDD and 1.57% VSS; slew met (worst 287 ps); fails only on pending rows
011,signoff,5,75.7,0.0,13.1,489,0,29204,86545,74ad658,whole run SIGNOFF PASS; own slack correlation fails (34 ends)
012,final,5,68.1,0.0,10.1,364,0,,,740453e+,trial 1: fitted estimate RC; outline fixed; slack correlation 15 ends over 25 ps
012,grt,5,68.8,0.0,,32,,,,740453e+,trial 2: measured router adjustments
012,grt,5,72.3,0.0,,13,,,,740453e+,trial 3: place density 0.80
012,grt,5,55.0,0.0,,12,,,,740453e+,trial 4: place density 0.70
012,grt,5,52.1,0.0,,23,,,,740453e+,trial 5: place density 0.75; cts margin missed (39.6 ps)
012,place,5,,,,,,,,740453e+,trial 2a: bank regions stopped by the placer (GPL-0301)
012,grt,5,26.9,0.0,,40,,,,740453e+,trial 6: routing gaps between tile rows
012,final,5,99.0,0.0,9.1,2,0,,,740453e+,trial 7: no supply stack within 3 um of an SRAM pin edge; slack correlation 5 ends
012,grt,5,65.1,0.0,,9,,,,740453e+,trial 8: soft blockages at the SRAM pin edges
012,final,5,68.9,0.0,,29,0,,,740453e+,trial 9: trial 7 at density 0.60; slack correlation 27 ends
012,final,5,86.0,0.0,,18,0,,,740453e+,trial 10: trial 7 at density 0.65; slack correlation 10 ends
012,final,5,42.8,0.0,7.6,9,0,,,d331dc4,trial 11: RC refitted on trial 7; slack correlation 69 ends
012,final,5,32.6,0.0,9.8,3,0,,,8848767+,trial 13: RC fitted with the estimate's vias; slack correlation 31 ends
013,final,5,99.0,0.0,9.1,2,0,28933,82120,8848767,trial 7 rebuilt; 3 shift hold buffers; slack correlation 5 ends
013,signoff,5,115.5,0.0,-2.9,2,0,28933,82120,8848767,partial run (slack electrical ir); shift hold miss on the reset synchronizer D input; ir and electrical pass
014,final,5,58.2,0.0,10.0,8,0,28830,81345,bf2ead0,fresh clone; M7 reservation clears stacks within spacing; ECO hold margin 5 ps (103 buffers, none in shift)
014,signoff,5,57.9,0.0,9.9,8,0,28830,81345,bf2ead0,whole run SIGNOFF PASS 29 checks; own slack correlation fails (18 ends); CI 12 passed
015,release,5,57.9,0.0,9.9,8,0,28830,81345,b5517e1,signoff run --release on the run 014 build: SIGNOFF PASS 30 checks (record 19 of 19); release 1.0 not signed off (two pending rows)
016,final,5,46.8,0.0,9.2,4,0,,,5713153+,trial 5: clock nets on a trial extraction at global route; by path 28 of 1000 over 25 ps (largest -67.9)
016,final,5,47.8,0.0,,0,0,,,5713153+,trial 7: clock nets routed ahead and kept, M4 and M6 not cut; 74 paths over
016,final,5,37.6,0.0,,0,0,,,5713153+,trial 9: trial 8 with the wire table refitted on it; 28 paths over
016,final,5,51.6,0.0,12.2,0,0,,,5713153+,trial 10: trial 8 at density 0.68; 21 paths over
016,final,5,32.9,0.0,11.9,0,0,,,5713153+,trial 11: trial 8 at density 0.72; 36 paths over
016,final,5,11.8,0.0,7.5,35,0,,,f8a4c3e+,trial 13: bank regions in placement at density 0.70; 437 ends over
016,final,5,45.8,0.0,9.2,0,0,28845,81694,d03ad7b,trial 8: clock nets on their extraction at global route and M4 and M6 not cut; 25 of 1000 paths over 25 ps (median -4.5 ps)
017,signoff,5,61.8,0.0,11.9,0,0,28845,81694,3ec3c72,whole run from a fresh clone SIGNOFF PASS 30 checks (lock among them); own slack correlation fails (25 of 1000 paths over 25 ps); no gcell edge over; CI 12 passed
018,release,5,61.8,0.0,11.9,0,0,28845,81694,3ec3c72,signoff run --release on the run 017 build: SIGNOFF PASS 31 checks (lock and record 19 of 19 among them); release 1.1 not signed off (slack correlation pending)
019,eco,5,54.9,0.0,13.3,5,,,,5a7448a+,trial A: a copy of every word-select register per 64-bit part; 54 of 1000 paths over 25 ps; 169 of 5000
019,eco,5,33.4,0.0,12.2,0,,,,5a7448a+,trial B: copies of the commit PSN and the SACK spare valid only; 7 of 1000 paths over 25 ps (median -1.3 ps); 269 of 5000
019,eco,5,33.1,0.0,13.1,0,,,,5a7448a+,trial B at density 0.68; 26 of 1000 paths over 25 ps
019,eco,5,57.1,0.0,12.0,0,,,,5a7448a+,trial B at density 0.72; 115 of 1000 paths over 25 ps (86 from the context read into the flushed words)
020,signoff,5,33.4,0.0,12.2,0,,,84264,42e638a,whole run from a fresh clone stopped after 4389 s of sign-off: electrical FAIL (sack_ready port buffer taken out by the placement repair); slack correlation 7 of 1000 paths; CI 12 passed
021,signoff,5,39.8,0.0,11.9,0,0,29040,84265,0268cfb,whole run from a fresh clone: SIGNOFF PASS 30 checks (lock and faults 10 of 10 among them); own slack correlation fails (7 of 1000 paths over 25 ps); release run in run 022
022,release,5,39.8,0.0,11.9,0,0,29040,84265,0268cfb,signoff run --release on the run 021 build: SIGNOFF PASS 31 checks (lock and record 19 of 19 among them); release 1.2 not signed off (slack correlation pending)
023,grt,5,44.6,0.0,,0,,,,eecfce1+,trial a: double spacing on the 211 nets of 30 um or more on the worst paths; 70 of 1000 paths over 25 ps (median -10.9 ps); not adopted
023,eco,5,31.7,0.0,,0,,,,eecfce1+,trial b: layers M5 to M7 for the same nets; 45 of 1000 paths over 25 ps (median +2.0 ps); not adopted
023,grt,5,34.5,0.0,,0,,,,eecfce1+,trial c: run 021 global routes timed on the router's forecast from the extraction rules; 20 of 1000 paths over 25 ps; not adopted
024,signoff,5,40.0,0.0,11.8,0,0,,84572,c62900d,CTRL change joined to the run 021 database: whole run from a fresh clone SIGNOFF PASS 31 checks (lock; frozen 307 added 0 moved 849 nets rerouted; faults 13 of 13); own slack correlation fails (5 of 1000 paths over 25 ps); view checks failed on the wrong flat database (fixed in 27b9078)
025,release,5,40.0,0.0,11.8,0,0,,84572,c62900d,signoff run --release on the run 024 build: SIGNOFF PASS 32 checks (lock, frozen, faults 13 of 13 and record among them); release 1.3 not signed off (slack correlation pending)
026,cts,5,57.9,0.0,16.6,,,28905,81153,e680f5b,SRAM clock taps by arrival (leads 75 to 123 ps at SS); tree-stage hold repair 23 ends and 59 buffers (run 021: 718 and 2452)
026,eco,5,45.4,0.0,13.0,0,0,,83011,e680f5b,rtl/ at density 0.70 with taps by arrival; 41 of 1000 paths over 25 ps (median +1.2 ps); baseline of the trials
026,eco,5,48.0,0.0,12.6,0,0,,84950,dd6cc41,the same with 1470 spare cells; equiv scan-flush spare check and sign-off lvs power ir equiv structure placement pass
026,eco,5,57.6,0.0,13.3,0,0,,,e680f5b+,baseline at density 0.68; 77 of 1000 paths over 25 ps
026,eco,5,50.5,0.0,12.8,0,0,,,e680f5b+,baseline at density 0.72; 65 of 1000 paths over 25 ps
026,eco,5,53.0,0.0,13.0,0,0,,,e680f5b+,trial A: slow drivers of the worst paths sized up; 130/65/213 paths over at 0.68/0.70/0.72; not adopted
026,eco,5,46.3,0.0,13.0,0,0,,,e680f5b+,trial B: nets over the SRAMs priced at 0.955; 39/57/22 paths over at 0.68/0.70/0.72; not adopted
026,eco,5,46.3,0.0,13.0,0,0,,,e680f5b+,trial C: shared trunks split or sized; 84/88/101 paths over; not adopted
026,eco,5,50.3,0.0,12.9,0,0,,,e680f5b+,trial G: via resistance times 1.531; 21/44/177 paths over; not adopted
027,eco,5,54.4,0.0,13.2,0,0,,,521243f+,release 2.0 flow at density 0.68 (five SRAMs on a BUFx4); 142 of 1000 paths over 25 ps
027,eco,5,49.6,0.0,8.9,0,0,,,521243f+,release 2.0 flow at density 0.72; 257 of 1000 paths over 25 ps
027,signoff,5,58.8,0.0,12.5,0,0,,84950,8df32da,release 2.0 whole run from a fresh clone: SIGNOFF PASS 30 checks (lock among them); own slack correlation fails (63 of 1000 paths over 25 ps); every other own check passes; make exit 2 after 8054 s
028,release,5,58.8,0.0,12.5,0,0,,84950,8df32da,signoff run --release on the run 027 build: SIGNOFF PASS 31 checks (lock and record 19 of 19 among them); release 2.0 becomes the base; not signed off (slack correlation pending)
029,metal,5,8.2,0.0,12.6,0,0,,84950,1d67473,release 2.1: SATURATE change in metal on release 2.0 (65 spares, 141 nets on M2-M4); whole run stopped after 44 min: parasitics failed on the renamed register's nets (name with bare brackets)
030,signoff,5,11.1,0.0,12.5,0,0,,84950,d9fd73b,release 2.1 whole run from a fresh clone: SIGNOFF FAIL 28 passed; size/equiv/gatesim found no resynthesized netlist (make recipe race); those three pass with --only on the same build; own slack correlation fails (61 of 1000); every other own check passes; exit 2 after 6490 s
031,signoff,5,71.7,0.0,12.3,0,0,,84697,ef6c659,release 2.1 laid out from synthesis with the window-class and counter mends; whole run from a fresh clone: SIGNOFF PASS 30 checks (faults 18 of 18); own checks fail on the slack correlation (62 of 1000) and the model comparison (arr_ setup 16.9 and plc_ hold 18.9 ps over 10); route stage before and after its incremental-route mend byte-identical (legalization moved no cell); exit 2 after 5246 s
032,eco,5,38.0,0.0,11.7,0,0,,86423,0c89b6c,trial 1: lanes' input registers held in the west band through global placement; model comparison passes; slack correlation 103 of 1000; two SRAM clock leads outside the window; clock skew 93.7 and port skew 40.7 ps at sign-off's clocks check; margins +120.7/+56.4/+28.8/+38.0; not taken
032,eco,5,38.9,0.0,11.9,0,0,,85187,75d4123,trial 2: the same registers and 685 cells of their input logic moved to the west band after global placement; model comparison passes; slack correlation 593 of 1000 (context read nets); margins +116.0/+42.0/+21.6/+38.9; not taken
032,eco,5,56.1,0.0,12.3,0,0,,84712,63b0a91+,trial 3: strong sizes (BUFx6f/INVx5) for the lanes' input buffers on wires over 30 um at the route stage; model comparison fails only on arr_ setup (10.8/11.4/10.7 ps); slack correlation 47 of 1000; not taken
032,eco,5,54.1,0.0,12.3,0,0,,84811,c3fff4c,trial 4: trial 3 with 107 repeaters where such a wire reaches logic over 40 um away; arr_ setup within 3.5 ps; plc_ hold 13.6 ps (AO32x1 gap); slack correlation 60 of 1000; kept
033,signoff,5,71.3,0.0,12.2,0,0,,84811,9bba38a,release 2.1 with strong drivers on the lanes' input wires; whole run from a fresh clone: SIGNOFF PASS 30 checks (faults 18 of 18); model comparison passes (plc_ hold explained); own check fails on the slack correlation (60 of 1000); exit 2 after 5816 s
