# Mutant 8 of the top: a finished run moves on to the bank clear without starting it, so the
# partition reports 256 cycles early and leaves its banks as the March left them.
/end else if (bist_finished) begin/{
n
s/clear_start = 1'b1;/clear_start = 1'b0;/
}
