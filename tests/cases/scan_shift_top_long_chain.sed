# ----------------------------------------------------------------------
# scan_shift_top_long_chain.sed  Tile chains 3 and 4 joined
# ----------------------------------------------------------------------

s/^ wire scan_chain3_end_out;/&\n wire scan_chain4_joined;/
s/\.A(scan_in\[4\])/.A(scan_chain3_end_out)/
s/\.Y(scan_out\[4\])/.Y(scan_chain4_joined)/
s/^ assign scan_out\[3\] = scan_chain3_end_out;/ assign scan_out[3] = scan_chain4_joined;/
