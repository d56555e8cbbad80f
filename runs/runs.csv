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
