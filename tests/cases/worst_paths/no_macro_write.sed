# Macro table without its write rows
/^write\t/d
