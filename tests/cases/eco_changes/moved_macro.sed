# deliberate bad case: the first memory macro of the layout moves 100 um to
# the right (a 1 is put in front of its x coordinate, in nm)
0,/fakeram[^ ]* + FIXED ( / s/\(fakeram[^ ]* + FIXED ( \)\([0-9]*\)/\11\2/
