run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_quadrant_cmul4,bf_quadrant,synthesis,,,,,,108884
synth_quadrant_cmul2,bf_quadrant,synthesis,,,,,,69837
synth_top,cyclades_bf,synthesis,,,,,,1831279
place_quadrant_1,bf_quadrant,placement,-10.278,-688.106,-0.161,,,117560
place_quadrant_2,bf_quadrant,placement,1.797,0.000,-0.158,,,115884
place_quadrant_3,bf_quadrant,placement,1.781,0.000,-0.167,,,116818
floorplan_top_1,cyclades_bf,power grid,,,,,,
place_top_1,cyclades_bf,placement,-3.228,-54.475,0.131,,,3150291
place_top_2,cyclades_bf,placement,-3.191,-67.411,0.131,,,3149543
place_top_3,cyclades_bf,placement,-1.518,-46.652,0.130,,,3149250
place_top_4,cyclades_bf,placement,-0.701,-0.921,0.117,,,3151092
place_top_5,cyclades_bf,placement,-0.093,-0.195,0.117,,,3151101
