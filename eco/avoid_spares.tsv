# Spares that the compare patch leaves alone
spare	reason
spare_g053_4	its B1 and B2 pins take two nets only with an M2 end-of-line violation at (303.14, 101.60) in the trial routes of this stage
