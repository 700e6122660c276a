import os
import sys

from pyosys import libyosys as ys

SOURCE = ys.IdString("\\src")

# READ AND TIDY
# The same passes as the sign-off command's mutant check, on the TAP alone.
design = ys.Design()
ys.run_pass(f"read_slang --top tap_ctrl {os.environ['TAP_SOURCES']}", design)
for command in [
    "setattr -unset keep_hierarchy -unset keep",
    "setattr -mod -unset keep_hierarchy -unset keep",
    "proc",
    "flatten",
    "chformal -remove",
    "delete t:$print t:$scopeinfo",
    "tribuf",
    "opt_expr -mux_undef -mux_bool",
    "opt_clean",
    "opt_reduce -fine",
    "wreduce",
    "opt_expr -mux_undef -mux_bool",
    "opt_clean",
    "wreduce",
    "opt_clean",
]:
    ys.run_pass(command, design)

# MUTATION
# The Update-DR item of the next-state case is the one compare of state with
# 3'h5 in the cone of state_next. The compare of the same value that loads
# bist_run lies outside that cone and is left alone.
bit = os.environ.get("TAP_INVERT_BIT", "")
if bit:
    ys.run_pass("select w:state_next %ci*:-$adff t:$eq %i", design)
    found = []
    for cell in design.top_module().selected_cells():
        a, b = cell.getPort(ys.IdString("\\A")), cell.getPort(ys.IdString("\\B"))
        if ys.log_signal(a) == "\\state" and b.is_fully_const() and b.size() == 3 and b.as_int() == 5:
            found.append(cell)
    ys.run_pass("select -clear", design)
    if len(found) != 1:
        sys.exit(f"tap_mutant: {len(found)} compares of state with 3'h5 drive state_next, expected 1")

    cell = found[0]
    value = 5 ^ (1 << int(bit))
    cell.setPort(ys.IdString("\\B"), ys.SigSpec(ys.Const(value, 3)))
    print(f"mutant: {cell.name.str()} ({cell.get_string_attribute(SOURCE)}) compares state with 3'h{value:x}")

# NETLISTS
# The mutant as the check writes it, then the same file read back and mapped
# to Yosys's gate cells, because the equivalence checker refuses behavioural
# Verilog in the netlist it proves.
ys.run_pass("pmuxtree", design)
ys.run_pass("bwmuxmap", design)
ys.run_pass(f"write_verilog -noattr {os.environ['TAP_NETLIST']}", design)

gates = ys.Design()
ys.run_pass(f"read_verilog {os.environ['TAP_NETLIST']}", gates)
ys.run_pass("proc", gates)
ys.run_pass("techmap", gates)
ys.run_pass(f"write_verilog -noexpr -noattr {os.environ['TAP_GATES']}", gates)
