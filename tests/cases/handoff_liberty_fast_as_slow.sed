# Renames the FF model to SS, as a view written with several corners loaded
# or copied from the wrong corner would stand at the slow corner
s/^library (kvt_FF)/library (kvt_SS)/
