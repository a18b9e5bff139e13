# M4 obstructed over the whole outline as the abstract writer leaves it, so that every west
# and east pin lies under the obstruction: the M1 outline rectangle is copied to M4
/^    LAYER M1 ;$/{n;h}
/^    LAYER M4 ;$/,/^    LAYER M5 ;$/{/RECT/d}
/^    LAYER M4 ;$/G
