# Technology set-up (setup.tcl) with a TopMetal3 above the kit's stack, carrying the top's power
s/TopMetal2 HORIZONTAL}/TopMetal2 HORIZONTAL TopMetal3 VERTICAL}/
s/TopMetal2 {2 4 2 4}}/TopMetal2 {2 4 2 4} TopMetal3 {2 4 2 4}}/
s/power {Metal1 TopMetal2}/power {Metal1 TopMetal3}/
