# Crosses bits 0 and 1 of the tile's result row at the inverters that drive
# them, as a netlist written from another database would
s/ _1353_ (\.A(_0003_)/ _1353_ (.A(_0004_)/
s/ _1354_ (\.A(_0004_)/ _1354_ (.A(_0003_)/
