# The APB late reset takes the inverted late register: the APB registers see
# a reset only at the first pclk edge, and none where that register starts low.
s/assign rst_apb_late_n = rst_apb_n || apb_late_q;/assign rst_apb_late_n = rst_apb_n || !apb_late_q;/
