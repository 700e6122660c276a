# Mutant 91 of the top: the flush gates open whenever the four cycles of tail are over.
s/assign flush_enable = !rst_n || frame_start || clear_start || flush_busy || (|flush_busy_q);/assign flush_enable = !rst_n || frame_start || clear_start || flush_busy || !(|flush_busy_q);/
