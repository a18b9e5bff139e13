# west_valid moved 48 nm into the block, off the west edge
/^  PIN west_valid$/,/^  END west_valid$/s/RECT  0 /RECT  0.048 /
# M4 left without obstructions
/^    LAYER M4 ;$/,/^    LAYER M5 ;$/{/RECT/d}
