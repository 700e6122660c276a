// Simulation model of the fakeram_256x64 bank macro with a plain write.

// FAULT INJECTION
// A bench sets these to make one bank (or every bank, with an empty scope)
// read a stuck bit, to test BIST's fail path.
package fakeram_fault_pkg;
  bit enable = 1'b0;
  string scope = "";
  int data_bit = 0;
  bit stuck_value = 1'b0;

  // A scope names the end of the bank's path (u_bank_2.u_ram). Flat netlists
  // name the bank by an escaped identifier with slashes or a prefix
  // (\u_u_bank_2.u_ram), so the paths are compared in a canonical form.
  function automatic string canonical(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

  function automatic bit selects(input string path);
    string tail;
    string full;
    tail = canonical(scope);
    full = canonical(path);
    if (tail.len() > full.len()) begin
      return 1'b0;
    end
    return full.substr(full.len() - tail.len(), full.len() - 1) == tail;
  endfunction
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic [63:0] read_word;

  // FAULT MATCH
  // The scope is compared only when the bench changes it, because string
  // work on every read slows the benches tenfold.
  string path;
  string compared_scope;
  bit compared;
  bit faulty;

  initial begin
    path = $sformatf("%m");
    compared = 1'b0;
    faulty = 1'b0;
  end

  // The read returns the word before the write, as the macro's timing view has it.
  always @(posedge clk) begin
    if (ce_in) begin
      read_word = mem[addr_in];
      if (fakeram_fault_pkg::enable) begin
        if (!compared || fakeram_fault_pkg::scope != compared_scope) begin
          compared_scope = fakeram_fault_pkg::scope;
          faulty = fakeram_fault_pkg::selects(path);
          compared = 1'b1;
        end
        if (faulty) begin
          read_word[fakeram_fault_pkg::data_bit] = fakeram_fault_pkg::stuck_value;
        end
      end
      rd_out <= read_word;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
