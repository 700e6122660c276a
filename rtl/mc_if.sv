// Memory controller handshake and the queue of four commands.
module mc_if
  import dfea_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,         // late core reset (see RESET)
  input  logic                  ports_on,      // the core reset synchronizer's output, or test mode

  // MEMORY CONTROLLER PORTS
  input  logic                  mc_req_valid,
  output logic                  mc_req_ready,
  input  logic [1:0]            mc_req_op,
  input  logic [STEP_WIDTH-1:0] mc_req_step,
  output logic                  mc_rsp_valid,
  input  logic                  mc_rsp_ready,
  output logic [1:0]            mc_rsp_status,

  input  logic                  core_ready,

  // SEQUENCER
  output logic                  head_valid,
  output logic [1:0]            head_op,
  output logic [STEP_WIDTH-1:0] head_step,
  input  logic                  head_pop,
  input  logic                  end_valid,     // a started command has ended
  input  logic                  end_refused,
  output logic                  pending        // accepted and not yet started
);

  localparam int PLACES = 4;

  logic                  req_valid_q;
  logic                  ready_seen_q;
  logic [1:0]            req_op_q;
  logic [STEP_WIDTH-1:0] req_step_q;
  logic                  accept;

  logic [1:0]            entry_op [PLACES];
  logic [STEP_WIDTH-1:0] entry_step [PLACES];
  logic [2:0]            write_ptr;
  logic [2:0]            start_ptr;
  logic [2:0]            write_next;
  logic [2:0]            start_next;
  logic [2:0]            taken_ptr;

  logic                  end_refused_q [PLACES];
  logic [2:0]            end_write_ptr;
  logic [2:0]            end_read_ptr;
  logic                  end_ready;
  logic [1:0]            status_next;
  logic                  valid_held;      // next response state with mc_rsp_ready low
  logic [1:0]            status_held;
  logic [2:0]            read_ptr_held;
  logic                  valid_taken;     // and with mc_rsp_ready high
  logic [1:0]            status_taken;
  logic [2:0]            read_ptr_taken;

  logic [2:0]            held;
  logic [3:0]            held_total;

  logic                  req_ready_q;
  logic                  rsp_valid_q;

  // RESET
  // The registers take a core reset from the late reset, and the two
  // handshake outputs are gated with the synchronizer's output, so they fall
  // as soon as the reset is asserted. At every edge at which the queue
  // or the response register takes the reset, the ports therefore already
  // show ready and valid low: no command is handed over and no response taken
  // at an edge that the reset then drops.
  assign mc_req_ready = req_ready_q && ports_on;
  assign mc_rsp_valid = rsp_valid_q && ports_on;

  // INPUT REGISTERS
  // A request counts as handed over where the ready register was high. Where
  // the port already showed the reset, the queue takes the reset before the
  // request could start, so such a request is dropped with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      req_valid_q <= mc_req_valid;
      ready_seen_q <= req_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    req_op_q <= mc_req_op;
    req_step_q <= mc_req_step;
  end

  assign accept = req_valid_q && ready_seen_q;

  // COMMAND QUEUE
  // head_valid comes from a flop, loaded from the next pointers, to keep the
  // pointer compare out of the sequencer's state decision.
  assign write_next = write_ptr + {2'b00, accept};
  assign start_next = start_ptr + {2'b00, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      start_ptr <= '0;
      head_valid <= 1'b0;
    end else begin
      write_ptr <= write_next;
      start_ptr <= start_next;
      head_valid <= (write_next != start_next);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_op[write_ptr[1:0]] <= req_op_q;
      entry_step[write_ptr[1:0]] <= req_step_q;
    end
  end

  assign head_op = entry_op[start_ptr[1:0]];
  assign head_step = entry_step[start_ptr[1:0]];
  assign pending = accept || head_valid;

  // END STATUS QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_write_ptr <= '0;
    end else if (end_valid) begin
      end_write_ptr <= end_write_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      end_refused_q[end_write_ptr[1:0]] <= end_refused;
    end
  end

  // RESPONSE REGISTER
  // mc_rsp_ready enables this register directly, because the response must
  // change at the edge that takes it. The next state for each value of ready
  // comes from registers alone, and ready only selects between them, so that
  // the port's 475 ps budget leaves its path one mux deep.
  assign end_ready = (end_write_ptr != end_read_ptr);
  assign status_next = end_refused_q[end_read_ptr[1:0]] ? STATUS_REFUSED : STATUS_DONE;

  assign valid_held = rsp_valid_q || end_ready;
  assign status_held = (!rsp_valid_q && end_ready) ? status_next : mc_rsp_status;
  assign read_ptr_held = end_read_ptr + {2'b00, !rsp_valid_q && end_ready};

  assign valid_taken = end_ready;
  assign status_taken = end_ready ? status_next : (rsp_valid_q ? STATUS_DONE : mc_rsp_status);
  assign read_ptr_taken = end_read_ptr + {2'b00, end_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      mc_rsp_status <= STATUS_DONE;
      end_read_ptr <= '0;
      taken_ptr <= '0;
    end else begin
      rsp_valid_q <= mc_rsp_ready ? valid_taken : valid_held;
      mc_rsp_status <= mc_rsp_ready ? status_taken : status_held;
      end_read_ptr <= mc_rsp_ready ? read_ptr_taken : read_ptr_held;
      taken_ptr <= mc_rsp_ready ? taken_ptr + {2'b00, rsp_valid_q} : taken_ptr;
    end
  end

  // READY
  // A place is held from acceptance until the response is taken. Ready comes
  // from a flop and counts only what was accepted before this edge, so one
  // more command can arrive after it falls; two free places cover that.
  assign held = write_ptr - taken_ptr;
  assign held_total = {1'b0, held} + {3'b000, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= core_ready && (held_total <= 4'(PLACES - 2));
    end
  end

  // HAZARDS
  // The release of a reset reaches the gated ports while their registers still hold their reset values,
  // so it never shows there, and the constraints leave that path out.
  assert property (@(posedge clk) $rose(ports_on) |-> !req_ready_q && !rsp_valid_q);
  assert property (@(posedge clk) disable iff (!ports_on || !rst_n) held_total <= 4'(PLACES));
  assert property (@(posedge clk) disable iff (!ports_on || !rst_n) !(head_pop && !head_valid));
  assert property (@(posedge clk) disable iff (!ports_on || !rst_n) !(end_valid && (end_write_ptr - end_read_ptr) == 3'(PLACES)));

endmodule
