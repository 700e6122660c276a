# The core reset clears the reply registers while the APB end may still take them.
s/^    if (\(rst_n \&\& \)\{0,1\}access_data_valid) begin/    if (!rst_n) begin\n      link_rsp_data <= '0;\n    end else if (\1access_data_valid) begin/
s/^    if (acc_valid \&\& acc_done) begin/    if (!rst_n) begin\n      link_rsp_refused <= 1'b0;\n    end else if (acc_valid \&\& acc_done) begin/
