# First path of the report file without its report lines
0,/^Startpoint: /{/^Startpoint: /d}
