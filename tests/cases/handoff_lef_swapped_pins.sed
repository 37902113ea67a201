# Swaps the names of the two southmost west pins, as a pin placement that
# missed the west pin order file would
s/ cmd_data\[0\]$/ swapped_pin/
s/ cmd_data\[1\]$/ cmd_data[0]/
s/ swapped_pin$/ cmd_data[1]/
