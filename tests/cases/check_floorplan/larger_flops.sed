# Every plain RVT flop drawn as the largest scan flop, about 3,000 um2 more cells
s/^\(\s*\)DFFHQNx1_ASAP7_75t_R /\1SDFHx4_ASAP7_75t_R /
