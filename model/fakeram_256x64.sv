// Simulation model of the fakeram_256x64 bank macro with a plain write.

// FAULT INJECTION
// A bench plants stuck read bits in chosen banks to test BIST's fail path.
// Each fault names the end of a bank's path (u_bank_2.u_ram), or every bank
// with an empty scope.
package fakeram_fault_pkg;
  string scopes [$];
  int data_bits [$];
  bit stuck_values [$];
  int unsigned generation = 0;               // counts changes of the list

  function automatic void clear();
    scopes.delete();
    data_bits.delete();
    stuck_values.delete();
    generation++;
  endfunction

  function automatic void add(string scope, int data_bit, bit stuck_value);
    scopes.push_back(scope);
    data_bits.push_back(data_bit);
    stuck_values.push_back(stuck_value);
    generation++;
  endfunction

  // Flat netlists name the bank by an escaped identifier with slashes or a
  // prefix (\u_u_bank_2.u_ram), so the paths are compared in a canonical form.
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

  function automatic bit selects(input string scope, input string path);
    string tail;
    string full;
    tail = canonical(scope);
    full = canonical(path);
    if (tail.len() > full.len()) return 1'b0;
    return full.substr(full.len() - tail.len(), full.len() - 1) == tail;
  endfunction

  function automatic bit hits(input string path);
    foreach (scopes[i]) begin
      if (selects(scopes[i], path)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void stuck_bits(input string path, output logic [63:0] mask, output logic [63:0] value);
    mask = '0;
    value = '0;
    foreach (scopes[i]) begin
      if (selects(scopes[i], path) && data_bits[i] >= 0 && data_bits[i] < 64) begin
        mask[data_bits[i]] = 1'b1;
        value[data_bits[i]] = stuck_values[i];
      end
    end
  endfunction

  // FAULT LISTS
  // BIST runs are joined by plus signs, each a list of faults or "clean".
  typedef string runs_t [$];

  function automatic runs_t split_runs(input string text);
    runs_t runs;
    string run;
    run = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] != "+") begin
        run = {run, string'(text[i])};
      end else begin
        runs.push_back(run);
        run = "";
      end
    end
    return runs;
  endfunction

  // Faults are joined by commas, each BANK.BIT.STUCK in a partition or
  // PART.BANK.BIT.STUCK at the top. Returns 0 for an entry that does not parse.
  function automatic bit add_list(input string list, input int parts, input int banks);
    string entry;
    int part;
    int bank;
    int data_bit;
    int stuck;
    int fields;
    entry = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",") begin
        entry = {entry, string'(list[i])};
        continue;
      end
      part = 0;
      if (parts > 1) begin
        fields = $sscanf(entry, "%d.%d.%d.%d", part, bank, data_bit, stuck);
        if (fields != 4) return 1'b0;
      end else begin
        fields = $sscanf(entry, "%d.%d.%d", bank, data_bit, stuck);
        if (fields != 3) return 1'b0;
      end
      if (part < 0 || part >= parts || bank < 0 || bank >= banks || data_bit < 0 || data_bit > 63 ||
          stuck < 0 || stuck > 1) begin
        return 1'b0;
      end
      add(parts > 1 ? $sformatf("u_part_%0d.u_bank_%0d.u_ram", part, bank) : $sformatf("u_bank_%0d.u_ram", bank),
          data_bit, stuck[0]);
      entry = "";
    end
    return 1'b1;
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
  // The list is matched only when the bench changes it, because string
  // work on every read slows the benches tenfold.
  string path;
  int unsigned matched;
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;

  initial begin
    path = $sformatf("%m");
    matched = 0;
    stuck_mask = '0;
    stuck_value = '0;
  end

  // The read returns the word before the write, as the macro's timing view has it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (matched != fakeram_fault_pkg::generation) begin
        fakeram_fault_pkg::stuck_bits(path, stuck_mask, stuck_value);
        matched = fakeram_fault_pkg::generation;
      end
      read_word = (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
      rd_out <= read_word;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
