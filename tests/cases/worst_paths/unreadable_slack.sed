# First row of the endpoint table with a unit after its slack
s/^25\.61\treciprocal/25.61 ps\treciprocal/
