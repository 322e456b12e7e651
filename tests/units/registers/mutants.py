#!/usr/bin/env python3
"""Hand-made copies of the RTL with one of sign-off's surviving mutants written in, for the register
checks (register_checks.sv). Each entry names the sign-off mutant it stands for, by level and
number as the mutant check's mutants.csv gives them with the default draw, and the check that must
catch it.

usage: mutants.py list LEVEL          names of the level's mutants (sc or top)
       mutants.py write NAME RTL OUT  copy RTL/*.sv to OUT with the mutant NAME written in

A copy fails when its anchor text is not found exactly once in the file.
"""
import pathlib
import sys

# the survivor entry groups of sc_vit: a bit that is 1 in the one group the mutant sits in,
# found from the group's hierarchical name at time 0
SCOPE_FUNCTION = """
  function automatic bit scope_has(input string scope, input string part);
    for (int i = 0; i + part.len() <= scope.len(); i++) begin
      if (scope.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  assign clear = !rst_n || restart;"""

GROUP_ENTRY = "      logic [SV_BITS-1:0] entry [GROUP_ENTRIES];\n"


def group_bit(scope):
    return (GROUP_ENTRY + "      bit mutant_here;\n"
            f'      initial mutant_here = scope_has($sformatf("%m"), "{scope}");\n')


CLEAR_BLOCK = """          if (clear) begin
            entry[k] <= '0;
          end else begin"""

PRIMED_RESET = """      primed <= 1'b0;
      product_valid <= 1'b0;"""

# sign-off's descriptions (mutants.csv, default draw) and the check that must catch each
MUTANTS = {
    "sc-22": {
        "level": "sc",
        "signoff": "partition survivor 22: bit 1 of a constant inverted in 'memwr_v2', in the logic of "
                   "u_vit.g_survivor[7].g_group[0].entry (pin ADDR): the clear's write of entry 1 goes to entry 3",
        "check": "survivor_clear",
        "edits": [
            ("sc_vit.sv", "  assign clear = !rst_n || restart;", SCOPE_FUNCTION),
            ("sc_vit.sv", GROUP_ENTRY, group_bit("dut.u_vit.g_survivor[7].g_group[0]")),
            ("sc_vit.sv", CLEAR_BLOCK, CLEAR_BLOCK.replace("entry[k] <= '0;",
                                                           "entry[(mutant_here && k == 1) ? 3 : k] <= '0;")),
        ],
    },
    "sc-97": {
        "level": "sc",
        "signoff": "partition control survivor 97: rtl/sc_fir.sv:141: u_clk.rst_n stuck at 1 in '!rst_n', "
                   "in the logic of u_fir.primed",
        "check": "primed_reset",
        "edits": [
            ("sc_fir.sv", PRIMED_RESET,
             "      if (!enable) primed <= 1'b0;\n      else if (in_valid) primed <= 1'b1;\n"
             "      product_valid <= 1'b0;"),
        ],
    },
    "top-3": {
        "level": "top",
        "signoff": "top survivor 3: rtl/sc_vit.sv:234: u_sc2.u_vit.clear stuck at 0 in "
                   "'entry[k] <= entry_next[GROUP_ENTRIES * g + k]', in the logic of "
                   "u_sc2.u_vit.g_survivor[7].g_group[0].entry: entry 0 loads entry_next at a clear",
        "check": "survivor_clear",
        "edits": [
            ("sc_vit.sv", "  assign clear = !rst_n || restart;", SCOPE_FUNCTION),
            ("sc_vit.sv", GROUP_ENTRY, group_bit("u_sc2.u_vit.g_survivor[7].g_group[0]")),
            ("sc_vit.sv", CLEAR_BLOCK, CLEAR_BLOCK.replace("if (clear) begin",
                                                           "if (clear && !(mutant_here && k == 0)) begin")),
        ],
    },
    "top-28": {
        "level": "top",
        "signoff": "top survivor 28: rtl/sc_vit.sv:234: 'entry[k] <= entry_next[GROUP_ENTRIES * g + k]' stuck at 1, "
                   "in the logic of u_sc3.u_vit.g_survivor[5].g_group[0].entry: entry 1 loads entry_next at a clear",
        "check": "survivor_clear",
        "edits": [
            ("sc_vit.sv", "  assign clear = !rst_n || restart;", SCOPE_FUNCTION),
            ("sc_vit.sv", GROUP_ENTRY, group_bit("u_sc3.u_vit.g_survivor[5].g_group[0]")),
            ("sc_vit.sv", CLEAR_BLOCK, CLEAR_BLOCK.replace("if (clear) begin",
                                                           "if (clear && !(mutant_here && k == 1)) begin")),
        ],
    },
}


def write(name, rtl, out):
    mutant = MUTANTS[name]
    out.mkdir(parents=True, exist_ok=True)
    for source in sorted(rtl.glob("*.sv")):
        (out / source.name).write_text(source.read_text())
    for file_name, old, new in mutant["edits"]:
        path = out / file_name
        text = path.read_text()
        found = text.count(old)
        if found != 1:
            print(f"FAIL {name}: anchor found {found} times in {file_name}: {old.strip()[:60]}")
            return 1
        path.write_text(text.replace(old, new))
    print(f"{name}: {mutant['signoff']}")
    return 0


def main(argv):
    if len(argv) == 3 and argv[1] == "list":
        names = [n for n, m in MUTANTS.items() if m["level"] == argv[2]]
        if not names:
            print(f"FAIL no mutants for level {argv[2]}")
            return 1
        for n in names:
            print(n, MUTANTS[n]["check"])
        return 0
    if len(argv) == 5 and argv[1] == "write":
        if argv[2] not in MUTANTS:
            print(f"FAIL unknown mutant {argv[2]}")
            return 1
        return write(argv[2], pathlib.Path(argv[3]), pathlib.Path(argv[4]))
    print(__doc__)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
