# The core reset clears the fail flags, while the TAP's synchronized done may still be high.
s/if (state == BIST_OFF \&\& start) begin/if (!rst_n || (state == BIST_OFF \&\& start)) begin/
