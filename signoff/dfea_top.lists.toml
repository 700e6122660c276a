# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned, so the byte offset within a word selects nothing (interface specification, section APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31 and 30, the highest being STRIDE of SWEEP in bits 29 to 24 (interface specification, section APB registers)"

# RESETS
# In shift the reset ports bypass the synchronizers and are timed on tck, so they cross nothing there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clk_rst.u_core_reset_sync.stage1", "u_clk_rst.u_core_reset_sync.rst_out_n"]
modes = ["func", "mbist"]
reason = "core_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clk_rst.u_apb_reset_sync.stage1", "u_clk_rst.u_apb_reset_sync.rst_out_n"]
modes = ["func", "mbist"]
reason = "presetn is asserted asynchronously and released through the two-flop reset synchronizer of the APB domain"

# PCLK TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.link_req", "u_apb_regs.settings_pending"]
to = ["u_apb_core_link.u_sync_req.stage1", "u_apb_core_link.u_sync_pending.stage1"]
reason = "the link request and the pending-settings flag each enter a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_*"]
to = ["u_apb_core_link.*"]
reason = "settings and access fields are held while link_req is high, and the core end loads them only on the synchronized request"

# CORE TO PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core_link.link_ack", "u_sweep_seq.core_ready", "u_sweep_seq.busy", "u_sweep_seq.cmd_refused", "u_bist_ctrl.active", "u_clk_rst.u_core_reset_sync.rst_out_n"]
to = ["u_apb_regs.u_sync_*"]
reason = "the link acknowledge, the released core reset and the status bits for STATUS each enter a two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_apb_regs.u_sync_alive.stage1"]
modes = ["func", "mbist"]
reason = "the released core reset goes to the APB domain through a two-flop synchronizer, and the port reaches its first stage only through the reset mux"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core_link.link_rsp_data", "u_apb_core_link.link_rsp_refused"]
to = ["u_apb_regs.prdata", "u_apb_regs.pslverr"]
reason = "the reply data is loaded an edge before link_ack rises and the refused flag at the edge at which it rises, and each again only for a request captured after link_req has fallen, which the APB end lowers once it has taken the reply; no reset changes it. It therefore holds from the rise of link_ack until the APB end has taken it, also across a core reset, and the APB end takes it only on the synchronized acknowledge"

# CORE AND TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_ctrl.bist_run"]
to = ["u_bist_ctrl.u_sync_run.stage1"]
reason = "the BIST run bit enters a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.active", "u_bist_ctrl.done"]
to = ["u_tap_ctrl.u_sync_*"]
reason = "BIST active and done each enter a two-flop synchronizer on the TAP clock"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail"]
to = ["u_tap_ctrl.dr_shift"]
reason = "the fail bits are written at the edge that sets done and hold until the next run starts, and no reset changes them, so they hold while done and its synchronized copy are high, also across a core reset; the status capture takes them only while the synchronized done is high"

# TAP RESET
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap_ctrl.*"]
modes = ["shift"]
reason = "the TAP is not scanned and keeps its asynchronous reset from trst_n in test mode too. The release is safe because jtag_tms is held at 1 then, and Test-Logic-Reset stays there with jtag_tms at 1"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap_ctrl.*"]
modes = ["func", "mbist"]
reason = "trst_n resets the TAP directly, also with tck stopped, so it has no synchronizer. The release is safe because jtag_tms is held at 1 then, and Test-Logic-Reset stays there with jtag_tms at 1"

# RESET MUX
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_apb_core_link.*", "u_bist_ctrl.*", "u_clk_rst.gen_part*", "u_clk_rst.core_late_q", "u_gather_xbar.*", "u_mc_if.*", "u_sweep_seq.*", "u_update_unit.*"]
modes = ["func", "mbist"]
reason = "core_rst_n reaches the synchronous resets of the core registers through the core reset mux, whose selected input with test_mode low is the synchronizer's output. A fall of the port therefore reaches them asynchronously, through the synchronizer's clear, and each register takes it at the first or the second edge after it; a rise reaches them only from the synchronizer's clocked output. The assertion needs no synchronizer: the reset lasts at least 42 core clock cycles, the partitions' and late reset registers sample it and pass it on one edge later, the memory-controller logic takes it from the late reset register at an edge at which its ports are already gated low, and the replies that the APB and TAP ends take have no reset"
