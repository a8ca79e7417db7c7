# bank read select taken straight from address bit 7 instead of the select register
s/assign read_data = read_half ? /assign read_data = address[7] ? /
