# Moves the pin of east_valid one M4 track (0.036 um) along the east edge
/^ *- east_valid + NET/,/;$/ s/PLACED ( 305760 164412 )/PLACED ( 305760 164448 )/
