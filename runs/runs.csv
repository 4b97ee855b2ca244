run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile-01,tile,synth,,,,,,4513.7,35219,d499eae
tile-02,tile,place,-186.9,-384662.4,-42.2,,,4814.6,34496,d499eae
tile-03,tile,place,-129.1,-226766.8,-42.3,,,4817.8,34520,d499eae
tile-04,tile,place,31.8,0.0,-42.4,,,4795.8,34448,b033920
tile-05,tile,place,31.8,0.0,-42.4,0,,4795.8,34448,a47fd88
