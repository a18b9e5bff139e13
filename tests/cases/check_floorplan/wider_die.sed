# Die one site wider than the frozen outline
s/^DIEAREA ( 0 0 ) ( 264978 177390 ) ;/DIEAREA ( 0 0 ) ( 265032 177390 ) ;/
