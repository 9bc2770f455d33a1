run,rtl,slots,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-1,first full hierarchy,6,detailed placement,-940.1,-94182.6,9.9,0.098,not run,17794.7
place-2,CRC state loop as constant XOR masks,6,detailed placement,-295.0,-850.6,9.6,0.100,not run,17170.1
place-3,next RTL drop,6,detailed placement,-201.6,-672.3,9.8,0.100,not run,17324.7
slots7-1,as place-3,7,detailed placement,-170.1,-649.2,9.9,0.100,not run,19163.4
place-4,RTL drop after place-3,6,detailed placement and setup repair,262.6,0.0,11.8,0.100,not run,17355.0
cts-1,RTL drop after place-4,6,clock tree and repair,121.4,0.0,30.9 (SS only),not routed,not run,17885.9
place-5,RTL drop after cts-1,6,detailed placement and setup repair,259.3,0.0,11.5,0.100,not run,17363.0
place-6,SLOTS 8 drop,8,detailed placement and setup repair,55.0,0.0,not reported,0.100,not run,20784
cts-2,as place-6,8,clock tree and repair,74.1,0.0,5.9,not routed,not run,not reported
route-1,as place-6,8,global route and repair (stopped in detailed route),-65.0,-230.1,5.1,6676 tracks on 5399 edges,stopped,not reported
route-2,as place-6,8,detailed route,121.6,0.0,6.8,6 edges by 1 track,40,not reported
route-3,next RTL drop,8,detailed route,90.6,0.0,5.7,9 edges by 1 track,0,not reported
signoff-1,RTL drop after route-3,8,GDS and whole sign-off,177.3,0.0,5.1,4 edges by 1 track,0,21328.6
signoff-2,RTL in the tree at 06:55,8,GDS and whole sign-off,153.5,0.0,6.6,6 edges by 1 track,0,21305.0
signoff-3,4c93f26,8,GDS and whole sign-off,142.3,0.0,5.3,5 edges by 1 track,0,21300.4
signoff-4,568776a,8,GDS and whole sign-off,142.3,0.0,5.3,5 edges by 1 track,0,21300.4
cts-3,as signoff-4,8,clock tree and repair (own trunk and taps),119.9,0.0,23.4,not reported,not run,not reported
cts-4,as signoff-4,8,GDS with sign-off timing and layout groups,186.2,0.0,11.6,10 edges by 1 track,0,21396.3
eco-1,568776a,8,ECO to GDS; sign-off logic timing layout decks,161.0,0.0,5.5,471 edges by 484 tracks,0,21541.0
signoff-5,288c4f6,8,GDS and whole sign-off,186.2,0.0,11.6,not reported,0,21396.3
eco-2,288c4f6,8,ECO to GDS and whole sign-off of jfe_eco,186.2,0.0,3.7,not reported,0,21736.7
release-1,288c4f6,8,clean checkout: GDS and ECO with both whole sign-offs (--release) and hand-off,186.2,0.0,3.7,not reported,0,21396.3 and 21736.7
eco-3,288c4f6,8,ECO hold at FF timed again as the repair and as sign-off; scratch post-route hold rounds on the eco-2 database,186.2,0.0,3.7 (11.17 after a fast-corner round on extracted wires),not reported,0,21736.7
1g-place-1,frozen RTL as jfe_1g with scan_en at 625 ps in the flow (run 1),8,detailed placement and setup repair,-11.3,-34.9,8.4,not reported,not run,21274.4
1g-place-1,frozen RTL as jfe_1g with scan_en free in the flow (run 2),8,detailed placement and setup repair,30.0,0.0,8.3,not reported,not run,21239.5
1g-place-2,frozen RTL as jfe_1g; a5dd212 with changes (SLVT only by the swap),8,detailed placement and setup repair,61.8,0.0,8.5,0.098,not run,21194.5
1g-cts-1,as 1g-place-2,8,clock tree and repair,21.7,0.0,31.2,not routed,not run,21715.2
1g-route-1,as 1g-place-2,8,GDS with sign-off timing (draft configuration),41.2,0.0,10.9,2 edges by 2 tracks,0,21658.5
1g-signoff-1,d7f7b08 (frozen RTL),8,GDS and whole sign-off of jfe_1g (--record) with own checks,41.2,0.0,10.9,2 edges by 2 tracks,0,21658.5
release-2,c45c0bb,8,clean checkout: GDS and ECO of jfe and GDS of jfe_1g with three whole sign-offs (--release) and hand-off,186.2 and 41.2,0.0,3.7 and 10.9,not reported,0,21396.3 and 21736.7 and 21658.5
eco2-1,7a44776 (early-completion patch on jfe_eco),8,functional ECO to GDS and whole sign-off of jfe_eco2 (--record) with own checks,183.6,0.0,3.7,not reported,0,21754.9
1g-signoff-2,334f702 (patched RTL),8,GDS and whole sign-off of the rebuilt jfe_1g (--record) with own checks,50.3,0.0,11.6,not reported,0,21884.7
release-3,e3b1298,8,clean checkout: GDS of jfe; kit and functional ECOs; GDS of jfe_1g; four whole sign-offs (--release) and hand-off,186.2 and 183.6 and 50.3,0.0,3.7 and 11.6,not reported,0,21396.3 and 21736.7 and 21754.9 and 21884.7
slots6-1,9b4b066 (corrected RTL at SLOTS 6),6,GDS of jfe_slots6 and sign-off timing subset,167.4,0.0,6.4,6,0,18050.1
slots6-2,f3a2c4c (hold round with margin 17),6,hold round on the routed database and whole sign-off of jfe_slots6,167.2,0.0,9.4,6,0,18137.1
slots6-3,671bacd (hold round on the extracted tree),6,hold round on the routed database and whole sign-off of jfe_slots6 (--record) with own checks,167.4,0.0,10.8,6,0,18052.0
release-4,09070ea,8 and 6,clean checkout: GDS of jfe; kit and functional ECOs; GDS of jfe_1g and jfe_slots6; five whole sign-offs (--release) and hand-off,186.2 and 183.6 and 50.3 and 167.4,0.0,3.7 and 11.6 and 10.8,not reported,0,21396.3 and 21736.7 and 21754.9 and 21884.7 and 18052.0
slots6-4,f8f8201 (spare cells),6,GDS of jfe_slots6 with spare cells and whole sign-off (--record) with own checks,161.3,0.0,11.7,6,0,17992.7
meco-1,d37bf95 (CAPABILITY as a metal-only ECO),6,ECO stage on the base of slots6-4 and whole sign-off of jfe_slots6_meco (--record) with own checks,161.3,0.0,11.7,6,0,17992.7
release-5,699c108,8 and 6,clean checkout: six databases with the derivative's spares and the metal-only ECO; six whole sign-offs (--release) and hand-off,186.2 and 183.6 and 50.3 and 161.3 and 161.3,0.0,3.7 and 11.6 and 11.7,not reported,0,21396.3 and 21736.7 and 21754.9 and 21884.7 and 17992.7 and 17992.7
lp-1,91b274e (leakage recovery),8,leakage recovery on the routed database of jfe_eco2 and whole sign-off of jfe_lp (--record) with own checks,53.5,0.0,14.4,not reported,0,21754.9
release-6,3c84c23,8 and 6,clean checkout: seven databases with the leakage recovery jfe_lp; seven whole sign-offs (--release) and hand-off,186.2 and 183.6 and 50.3 and 161.3 and 161.3 and 53.5,0.0,3.7 and 11.6 and 11.7 and 14.4,not reported,0,21396.3 and 21736.7 and 21754.9 and 21884.7 and 17992.7 and 17992.7 and 21754.9
eco3-1,930cc62 (core reset correction),8,functional ECO on the routed database of jfe_eco2 and whole sign-off of jfe_eco3 (--record) with own checks,184.3,0.0,3.7,not reported,0,21765.5
lp-2,930cc62 (core reset correction),8,leakage recovery on the routed database of jfe_eco3 and whole sign-off of jfe_lp (--record) with own checks,54.5,0.0,14.1,not reported,0,21765.5
slots6-5,930cc62 (core reset correction),6,flow with spares and hold round on the corrected sources and whole sign-off of jfe_slots6 (--record) with own checks,157.2,0.0,8.9,not reported,0,18162.4
meco-2,930cc62 (core reset correction),6,metal-only ECO on the base of slots6-5 and whole sign-off of jfe_slots6_meco (--record) with own checks,157.2,0.0,8.9,not reported,0,18162.4
1g-signoff-3,930cc62 (core reset correction),8,grade flow at 1.0 GHz on the corrected sources with the hold round and whole sign-off of jfe_1g (--record) with own checks,52.5,0.0,11.3,not reported,0,21648.5
