run,commit,stage,columns,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,record
synth8,08fd4c1,synth,8,0.155,0,,,,59130,7798,synthesis_columns.rst
synth6,08fd4c1,synth,6,0.155,0,,,,55864,7391,synthesis_columns.rst
place6,6d99722,place,6,0.0128,0,-0.0139,0,,58223,,
signoff1,8181fd3,signoff,6,-0.0303,-0.271,-0.0016,0,1,74595,9694,signoff_first.rst
eco1,8181fd3,eco,6,,,,congested,,,,eco_attempt.rst
signoff2,8181fd3,signoff,6,-0.0303,-0.271,-0.0016,0,1,74595,9694,signoff_second.rst
place7,fffe7a1,place,6,0.0271,0,,,,58147,,closure_memory_tracks.rst
cts7,3e860b9,cts,6,0.0058,0,0.0097,,,,,closure_clock_tree.rst
grt7,3e860b9,grt,6,-0.0007,-0.0011,0.0023,0,,,,closure_estimate.rst
eco2,3e0ffc1,eco,6,,,,,,,,closure_eco.rst
signoff3,78191a2,signoff,6,-0.0183,-0.1079,-0.0074,0,1,67753,9211,closure_signoff.rst
signoff4,039997b,signoff,6,0.0041,0,0.0010,0,0,65878,9075,closure_signoff.rst
signoff5,77ed264,signoff,6,0.0116,0,0.0030,0,0,66467,9118,closure_signoff.rst
b0_signoff1,e2015db,signoff_b0,6,-0.5933,-0.5933,-0.0001,0,0,66597,9118,b0_respin.rst
signoff6,6f2fd5c,signoff,6,0.0090,0,0.0034,0,0,66913,9150,release_1_0.rst
b0_signoff2,b366e9c,signoff_b0,6,0.0106,0,0.0034,0,0,66913,9150,b0_respin.rst
signoff7,e109219,signoff,6,0.0075,0,0.0030,0,0,66839,9135,release_1_0_1.rst
b0_signoff3,98fef26,signoff_b0,6,0.0075,0,0.0030,0,0,66839,9135,b0_respin.rst
c0_cts_a,b3a76ba,cts,6,-0.0132,-0.0410,0.0097,,,,,c0_closure.rst
c0_cts_c,8e6a0cb,cts,6,0.0101,0,0.0098,,,,,c0_closure.rst
c0_signoff1,2a5cd13,signoff_c0_1200,6,,,-0.0130,0,0,,,c0_closure.rst
c0_signoff2,7a91592,signoff_c0_1200,6,0.0132,0,-0.0003,0,0,69249,9342,c0_closure.rst
c0_signoff3,4c77919,signoff_c0_1200,6,0.0067,0,-0.0008,0,0,69257,9342,c0_closure.rst
c0_signoff4,f854b15,signoff_c0_1200,6,0.0079,0,0.0013,0,0,69264,9343,c0_closure.rst
c0_signoff5,a1296bd,signoff_c0_1200,6,0.0071,0,0.0008,0,0,69268,9344,c0_closure.rst
a0_signoff8,2a5cd13,signoff,6,0.0075,0,0.0030,0,0,66839,9135,release_1_1.rst
b0_signoff4,2a5cd13,signoff_b0,6,0.0075,0,0.0030,0,0,66839,9135,release_1_1.rst
c0_eco_probe,a1296bd,eco_c0,6,,,,,,,,c0_closure.rst
c0_signoff6,dc5a83c,signoff_c0_1200,6,0.0081,0,0.0013,0,0,69269,9344,c0_closure.rst
c0_signoff7,ebe6d32,signoff_c0_1200,6,0.0067,0,-0.0001,0,0,69270,9344,c0_closure.rst
c0_signoff8,3d8cc24,signoff_c0_1200,6,0.0067,0,0.0033,0,0,69270,9344,c0_closure.rst
c2_signoff1,537c564,signoff_c2,6,0.1117,0,-0.1562,0,0,69270,9344,c2_eco.rst
c2_signoff2,36cb9f7,signoff_c2,6,0.1117,0,-0.1562,0,0,69270,9344,c2_eco.rst
