# Mutant 92 of the top: sweep_last alone loads the held value in every cycle but the capture.
/^      sweep_last <= held_sweep_last;$/{
N
N
N
s/^      sweep_last <= held_sweep_last;\n\(.*\n.*\n      sweep_stride <= held_sweep_stride;\)$/\1\n    end\n    if (rst_n \&\& !capture) begin\n      sweep_last <= held_sweep_last;/
}
