run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-20,43db425,place,7.4,0.0,,,,8466.6,"trial netlist at CONTEXTS 8: 52,666 cells synthesized, 59,637 placed, ideal clocks at SS"
