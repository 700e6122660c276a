# The corr gates' enable is ORed with phy_code[0], bit 0 of tap 1 of bit 0.
# That bit is 0 from reset (code 32) and 1 once a pass has stepped the code,
# so the gates work as before up to the pass and stay open after it.
s/^\( *\)\(ICGx2_ASAP7_75t_SL \\\(u_corr_[0-4]\)\.u_clock_gate\.u_icg  *(\.ENA(\)\([^)]*\))/\1OR2x2_ASAP7_75t_R \\\3.idle_enable_or  (.A(\4), .B(phy_code[0]), .Y(\\\3.idle_enable_held ));\n\1\2\\\3.idle_enable_held )/
