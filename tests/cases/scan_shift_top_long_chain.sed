# ----------------------------------------------------------------------
# scan_shift_top_long_chain.sed  Tile chains 3 and 4 joined
# ----------------------------------------------------------------------

# A chain's last stage drives its port through a buffer in some netlists
# and through an assign in others, so both forms are rewired.
s/^ wire scan_chain3_end_out;/&\n wire scan_chain4_joined;/
s/\.A(scan_in\[4\])/.A(scan_chain3_end_out)/
s/\.Y(scan_out\[4\])/.Y(scan_chain4_joined)/
s/^ assign scan_out\[4\] = scan_chain4_end_out;/ assign scan_chain4_joined = scan_chain4_end_out;/
s/^ assign scan_out\[3\] = scan_chain3_end_out;/ assign scan_out[3] = scan_chain4_joined;/
