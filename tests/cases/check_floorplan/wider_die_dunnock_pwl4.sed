# Die one site wider than the frozen outline of dunnock_pwl4
s/^DIEAREA ( 0 0 ) ( 305802 203850 ) ;/DIEAREA ( 0 0 ) ( 305856 203850 ) ;/
