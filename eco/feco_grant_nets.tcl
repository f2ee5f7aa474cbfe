# written by scripts/feco_grant_nets.py from the 120 MHz revision's routed netlist
# write-back grant nets of each bank, active high and active low
set grant_nets [dict create]
dict set grant_nets 0 {wb0_high {_046168_} wb0_low {_046167_} wb1_high {_046614_} wb1_low {_046615_}}
dict set grant_nets 1 {wb0_high {_038636_} wb0_low {_038637_} wb1_high {_038633_} wb1_low {_038634_}}
dict set grant_nets 2 {wb0_high {_047278_} wb0_low {_047277_} wb1_high {_047059_} wb1_low {_047060_}}
dict set grant_nets 3 {wb0_high {_037518_} wb0_low {_037517_} wb1_high {_037514_} wb1_low {_037515_}}
dict set grant_nets 4 {wb0_high {_040364_} wb0_low {_040363_} wb1_high {_040347_} wb1_low {_040348_}}
dict set grant_nets 5 {wb0_high {_039205_ net17911} wb0_low {_039206_} wb1_high {_039209_} wb1_low {_039210_}}
dict set grant_nets 6 {wb0_high {_037992_} wb0_low {_037991_} wb1_high {_037994_} wb1_low {_037995_}}
dict set grant_nets 7 {wb0_high {_028242_} wb0_low {_028243_} wb1_high {_028238_} wb1_low {_028239_}}
