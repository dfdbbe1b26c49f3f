run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-01,2026-12-25,uncommitted,synthesis,-3624,,,,,11251.7,60900
synth-02,2026-12-25,uncommitted,synthesis,-46,,,,,11370.6,62549
place-01,2026-12-25,uncommitted,placement,-51.7,-287.0,-3.0,,,13245,
route-01,2026-12-25,uncommitted,final,13.9,0,2.4,,0,13815,
place-02,2026-12-25,uncommitted,placement,-53.4,-161.5,-1.7,,,,76611
final-02,2026-12-25,uncommitted,final,13.3,0,3.3,692,0,14850,
pdn-01,2026-12-25,uncommitted,grid trial on final-02,,,,,,,
final-03,2026-12-25,uncommitted,final,9.0,0,3.9,471,0,14874,79840
final-04,2026-12-25,uncommitted,final,13.9,0,-6.9,395,0,15220,
final-05,2026-12-25,uncommitted,final,14.5,0,7.6,453,0,15363,83677
final-06,2026-12-25,uncommitted,final,6.2,0,9.2,639,0,15431,86017
signoff-01,2026-12-25,051dec0,sign-off,3.8,0,9.2,,0,15314,85997
closure-01,2026-12-25,uncommitted,final,34.3,0,,437,0,15705,87133
closure-02,2026-12-25,uncommitted,final,47.0,0,0.6,431,0,15373,84470
signoff-02,2026-12-25,5e0d330,sign-off,41.9,0,0.6,,0,15240,84470
pdn-02,2026-12-25,uncommitted,final,42.5,0,6.8,568,0,15391,84920
signoff-03,2026-12-25,fae1491,sign-off,43.4,0,6.8,568,0,15259,84920
signoff-04,2026-12-26,1067fa4,sign-off,43.4,0,6.8,568,0,15259,84920
congestion-01,2026-12-26,369efd6,final,38.5,0,7.6,354,0,15344,84169
signoff-05,2026-12-26,659e4cd,sign-off,31.2,0,2.8,495,0,15355,85221
signoff-06,2026-12-26,05521bc,sign-off,41.4,0,7.6,354,0,15344,84169
signoff-07,2026-12-26,4d79018,sign-off,41.4,0,7.6,354,0,15344,84169
veto-01,2026-12-26,2d11c24,sign-off,16.7,0,16.4,,0,,
signoff-08,2026-12-26,c3eed27,sign-off,16.1,0,16.5,,0,15393,84732
signoff-09,2026-12-26,43174c7,sign-off,41.4,0,7.6,354,0,15344,84169
spare-01,2026-12-26,8838ec1,sign-off,17.0,0,14.6,,0,15455,85260
metal-01,2026-12-26,8838ec1,sign-off,17.2,0,14.6,,0,15455,85260
signoff-10,2026-12-26,fe727dc,sign-off,17.2,0,14.6,354,0,15455,85260
lp-01,2026-12-26,b932432,sign-off,16.7,0,4.7,14,0,15053,81618
signoff-11,2026-12-26,b932432,sign-off,16.7,0,4.7,14,0,15053,81618
speed-01,2026-12-26,0430fe8,sign-off timing of the lp database at 712 ps,-5.3,-13.5,4.7,14,0,,
fast-01,2026-12-26,08314a9,sign-off,16.5,0,2.3,28,0,15189,82128
signoff-12,2026-12-27,08314a9,sign-off,16.5,0,2.3,28,0,15189,82128
area-01-h10,2026-12-27,490c68d,sign-off timing of a fast trial with a hold margin of 10 ps,26.2,,-1.0,,,14857,
area-01-h5,2026-12-27,490c68d,sign-off timing of a fast trial with a hold margin of 5 ps,25.4,,1.8,,,14778,
area-01-s20,2026-12-27,490c68d,sign-off timing of a fast trial with a setup margin of 20 ps,28.4,,3.5,,,15101,
area-01-h10s20,2026-12-27,490c68d,sign-off timing of a fast trial with both margins cut,26.9,,6.5,,,14785,
compact-t1,2026-12-27,uncommitted,sign-off timing of a compact trial with the fast flow's margins,21.5,,-1.7,18,,15153,
compact-t3,2026-12-27,uncommitted,sign-off timing of a compact trial (hold 10 ps setup 25 ps),28.9,,5.4,23,,14858,
compact-t4,2026-12-27,uncommitted,sign-off timing of a compact trial (hold 5 ps and 25 ps more at the inputs),7.6,,3.3,15,,14914,
compact-t6,2026-12-27,uncommitted,sign-off timing of a compact trial (t4 with rows 1.08 um from the register files),19.0,,5.6,9,,14797,
compact-t7,2026-12-27,uncommitted,sign-off timing of a compact trial (t6 with 15 ps more at the inputs),22.8,,0.8,9,,14766,
compact-t9,2026-12-27,8f0da89,sign-off timing of the compact trial that was taken (histogram channels of the released width),28.1,,5.6,10,,14698,
compact-01,2026-12-27,83213f5,sign-off,28.3,0,4.8,10,0,14760,77130
compact-t11,2026-12-27,8f0da89,sign-off timing of a compact trial (t9 at placement density 0.66),31.4,,6.1,5,,14830,
compact-t12,2026-12-27,8f0da89,flow timing of a compact trial (t9 at placement density 0.62),-0.5,,,10,,14832,
compact-t13,2026-12-27,8f0da89,flow timing of a compact trial (t9 at placement density 0.68),24.6,,,7,,14797,
compact-02,2026-12-27,2b88e39,sign-off,31.5,0,3.5,4,0,14899,78458
signoff-13,2026-12-27,31b44d1,sign-off,31.5,0,3.5,4,0,14899,78458
seed-01-s2,2026-12-27,a384b85,sign-off timing of the compact database before spares routed with router seed 2,30.7,,6.1,4,0,,
seed-01-s3,2026-12-27,a384b85,sign-off timing of the compact database before spares routed with router seed 3,31.7,,5.5,4,0,,
compact-03-tA,2026-12-27,uncommitted,sign-off timing of the compact layout before spares with a grid for each track store,30.8,,5.3,4,0,14836,
compact-03-tB,2026-12-27,uncommitted,sign-off timing of the compact layout before spares with the stacked gap widened to 0.62 um,16.6,,6.2,9,0,14788,
compact-03-tC,2026-12-27,uncommitted,sign-off timing of tA with a second hold pass after global route,18.1,,5.7,4,0,14837,
compact-03,2026-12-27,9b7434e,sign-off,31.5,0,3.5,4,0,14899,78458
signoff-14,2026-12-27,dbc34b2,sign-off,31.5,0,3.5,4,0,14899,78458
reset-01,2026-12-28,d7f0b67,synthesis,-270.3,-55460.1,,,,12561.5,70425
signoff-15,2026-12-28,eae9ca2,sign-off,43.0,0,7.3,276,0,15319,85085
lp-02,2026-12-28,2b898c7,sign-off,19.4,0,2.3,35,0,15234,83991
signoff-16,2026-12-28,7344636,sign-off,43.0,0,7.3,276,0,15319,85085
