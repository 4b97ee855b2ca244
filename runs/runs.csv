run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile-01,tile,synth,,,,,,4513.7,35219,d499eae
tile-02,tile,place,-186.9,-384662.4,-42.2,,,4814.6,34496,d499eae
tile-03,tile,place,-129.1,-226766.8,-42.3,,,4817.8,34520,d499eae
tile-04,tile,place,31.8,0.0,-42.4,,,4795.8,34448,b033920
tile-05,tile,place,31.8,0.0,-42.4,0,,4795.8,34448,a47fd88
top-01,top,place,-885.0,-4720700.4,-5.7,,,6765.9,46748,7fa9d83
top-02,top,place,-22.6,-109.1,-14.5,,,6177.8,42190,6e0946e
top-03,top,place,-27.2,-95.5,-14.5,,,6254.1,42371,051d66d
top-04,top,pdn,,,,,,,,7cb37bd
top-05,top,place,-0.3,-0.3,-10.1,,,6365.3,42985,61a5bac
tile-06,tile,cts,-26.7,-653.7,3.7,,,5099.4,37476,9466fdd
tile-07,tile,grt,-21.5,-150.2,5.0,0,,5104.4,37528,9466fdd
top-06,top,place,-0.8,-1.4,-21.0,,,6406.6,43228,6a62707
top-07,top,place,-101.5,-598.6,-21.3,,,6506.7,43924,2b2ccfe
top-08,top,cts,-137.2,-1653.1,4.7,,,7163.1,49497,2b2ccfe
top-09,top,grt,,,,stopped,,,,2b2ccfe
top-10,top,cts,-54.7,-186.4,4.4,0 at grt,,7114.4,49701,70871fe
tile-09,tile,route,-21.9,-306.9,1.8,0,0,5100.9,37491,c4c8d67
top-11,top,cts,-55.9,-633.4,4.8,,,7218.1,50130,dd8c62d
top-11,top,grt,-92.0,-1567.5,-1.9,0,,7337.3,51450,dd8c62d
top-11,top,route,,,,0,5948,,,dd8c62d
top-11,top,signoff,-212.0,-2616,-21.2,0,5948,7337.3,51450,dd8c62d
top-12,top,eco,-57.2,,10.0,,,,,a8ba687
top-12,top,route,,,,0,8888,,,6a66777
top-12,top,final,-54.0,-474.8,-14.7,0,8888,7419.4,52619,6a66777
top-12,top,signoff,-54.0,-474.8,-14.7,0,8888,7419.4,52619,6a66777
tile-10,tile,place,98.6,0.0,-42.3,,,4791.4,34394,3090cdc
tile-10,tile,cts,-73.7,-641.5,0.0,,,5093.1,37454,3090cdc
tile-10,tile,grt,0.3,0.0,5.1,0,,5095.8,37484,3090cdc
tile-10,tile,final,-20.3,-375.8,2.1,0,0,5095.8,37484,3090cdc
tile-11,tile,grt,0.4,0.0,5.0,0,,,37497,withdrawn
top-13,top,place,0.1,0.0,-14.7,,,7014.8,47837,3090cdc
top-13,top,cts,-67.6,-252.1,9.8,,,7725.9,54318,3090cdc
top-13,top,grt,-21.6,-63.7,9.9,0,,7804.2,55233,3090cdc
tile-10,tile,signoff,-25.0,,2.1,,0,5095.8,37484,0aa9000
tile-12,tile,final,12.1,0.0,2.1,0,0,5095.8,37484,c0d010c
tile-12,tile,signoff,7.4,,2.1,,0,5095.8,37484,c0d010c
top-14,top,place,0.1,0.0,-15.1,,,7073.9,48027,withdrawn
top-14,top,cts,-73.5,-369.5,9.9,,,7748.5,54005,withdrawn
top-14,top,grt,-53.4,-542.7,9.8,0,,7817.8,54774,withdrawn
top-15,top,place,0.1,0.0,-15.1,,,7073.9,48027,c0d010c
top-15,top,cts,-73.5,-306.8,9.9,,,7758.1,54124,c0d010c
top-15,top,grt,-11.8,-11.8,9.6,0,,7827.4,54913,c0d010c
top-15,top,route,,,,0,4,,,c0d010c
top-15,top,final,-4.7,-4.7,-13.2,0,4,7827.4,54913,c0d010c
top-15,top,signoff,-4.7,-4.7,-6.5,0,4,7827.4,54913,895f934
top-16,top,place,1.3,0,-14.8,,,7047.2,48078,f9cfe23
top-16,top,cts,-0.8,-1.6,19.5,,,8208.4,60638,f9cfe23
top-16,top,grt,-28.0,-267.8,1.4,0,,8349.8,62412,f9cfe23
top-16,top,route,,,,0,0,,,f9cfe23
top-16,top,eco,-71.2,-1371.3,7.0,0,4,8374.2,62746,e58e1c1
top-16,top,final,11.3,0,-22.0,0,0,8349.8,62412,035cbb8
top-16,top,signoff,11.3,0,-10.9,0,0,8349.8,62412,cb9d853
top-17,top,eco,11.3,0,8.0,0,,,62651,3983cc4
top-17,top,eco-route,10.9,0,-20.3,0,4,8370.6,62651,3983cc4
top-17,top,final,12.7,0,6.2,0,0,8391.7,62940,3983cc4
top-17,top,signoff,12.7,0,6.2,0,0,8391.7,62940,4d4e79e
top-18,top,grt,-21.7,-162.9,-11.4,0,,8313.6,61995,b49db14
top-18,top,grt,-7.9,-52.7,-1.3,0,,8302.2,61858,c2fb6f2
top-18,top,route,14.1,0,-4.1,0,0,,,c2fb6f2
top-18,top,eco,14.1,0,8.1,0,,,,c2fb6f2
top-18,top,final,13.7,0,8.4,0,0,8317.1,62011,891e612
top-18,top,signoff,13.7,0,8.4,0,0,8317.1,62011,ca9c94e
release-1.0,top,signoff,13.7,0,8.4,0,0,8317.1,62011,b3dcbaf
top-19,top,signoff,7.2,0,9.1,0,0,8319.7,62037,6ed70fb
top-19,top,make-signoff,7.2,0,9.1,0,0,8319.7,62037,46297fc
release-1.1,top,signoff,7.2,0,9.1,0,0,8319.7,62037,dfe2b13
top-19,top,make-signoff,7.2,0,9.1,0,0,8319.7,62037,c195be8
release-1.1-rebuild,top,grt,-7.9,-52.7,-1.3,0,,8302.2,61858,4698223
top-20,top,grt,-3.1,-4.9,4.1,0,,7726.0,54430,
tile-13,tile,signoff,13.7,0,-1.1,,0,5066.9,37040,
tile-14,tile,signoff,6.1,0,3.1,,0,5142.5,38077,141e6dd
top-22,top,grt,-6.7,-32.5,-8.5,0,,7496.1,51528,7e78039
tile-15,tile,signoff,5.9,0,2.4,,0,5121.2,37785,4464834
top-22,top,route,22.7,0,1.4,0,0,7496.1,51528,7e78039
top-23,top,grt,-1.3,-2.8,2.7,0,,7388.9,50247,4464834
top-23,top,route,18.4,0,-16.5,0,0,,,4464834
top-24,top,grt,-4.2,-40.7,-6.4,0,,7409.4,50329,eae6e93
top-24,top,route,23.2,0,-4.8,0,0,,,eae6e93
top-25,top,grt,-4.2,-40.7,-6.4,0,,7409.4,50329,f094c24
top-25,top,route,23.2,0,-4.8,0,0,,,f094c24
top-25,top,final,23.2,0.0,8.1,0,0,7429.2,50549,f094c24
tile-16,tile,final,12.1,0.0,3.1,0,0,5142.5,38077,f094c24
tile-16,tile,signoff,6.1,0,3.1,,0,5142.5,38077,f094c24
top-25,top,signoff,23.2,0,8.1,,0,7429.2,50549,f094c24
tile-17,tile,final,12.1,0.0,3.1,0,0,5142.5,38077,3936afb
tile-17,tile,signoff,6.1,0,3.1,,0,5142.5,38077,3936afb
top-26,top,cts,-35.0,-35.2,12.0,,,7392.0,50283,3936afb
top-26,top,grt,-20.9,-25.9,-2.2,0,,7453.3,51016,3936afb
top-26,top,route,36.0,0.0,-7.4,0,0,,,3936afb
top-26,top,final,-24.4,-125.0,8.2,0,0,7467.7,51142,6a028f1
top-26,top,signoff,5.9,0,8.2,,0,7467.7,51142,6a028f1
tile-18,tile,final,12.1,0.0,3.1,0,0,5142.5,38077,9dc2ae0
tile-18,tile,signoff,6.1,0,3.1,,0,5142.5,38077,9dc2ae0
top-27,top,cts,0.5,0.0,12.0,,,7449.4,51046,9dc2ae0
top-27,top,grt,1.7,0.0,-10.6,0,,7515.0,51871,9dc2ae0
top-27,top,route,8.1,,1.4,0,0,,,9dc2ae0
top-27,top,final,24.7,0.0,8.1,0,0,7540.2,52140,736d6f6
top-27,top,signoff,26.6,0,-4.6,,0,7540.2,52140,736d6f6
tile-19,tile,final,12.1,0.0,3.1,0,0,5142.5,38077,3bcd2b8
tile-19,tile,signoff,6.1,0,3.1,,0,5142.5,38077,3bcd2b8
top-28,top,cts,0.5,0.0,12.0,,,7449.4,51046,3bcd2b8
top-28,top,grt,1.7,0.0,-10.6,0,,7515.0,51871,3bcd2b8
top-28,top,route,8.1,,-12.1,0,0,,,3bcd2b8
top-28,top,final,26.5,0.0,8.0,0,0,7540.7,52146,3bcd2b8
top-28,top,signoff,26.5,0,8.0,,0,7540.7,52146,b12294f
top-29,top,final,26.5,0.0,8.0,0,0,7540.7,52146,5f546e2
top-29,top,signoff,26.5,0,8.0,,0,7540.7,52146,5f546e2
top-29,top,signoff,26.5,0,8.0,,0,7540.7,52146,708f8a1
tile-20,tile,final,12.1,0.0,3.1,0,0,5142.5,38077,9542d78
tile-20,tile,signoff,6.1,0,3.1,,0,5142.5,38077,bde1b62
top-30,top,final,26.5,0.0,8.0,0,0,7540.7,52146,9542d78
top-30,top,signoff,26.5,0,8.0,,0,7540.7,52146,bde1b62
