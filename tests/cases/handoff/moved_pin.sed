# Moves the first shape of axi_araddr[0] by 100 um, which the comparison with the start level must refuse
/PIN axi_araddr\[0\]/,/END axi_araddr\[0\]/ s/RECT  \([0-9]\)/RECT  1\1/
