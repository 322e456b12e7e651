"""Find each chain in a scan flush: the delay and polarity at which scan_out repeats scan_in.

usage: flush.py FLUSH.txt EXPECTED_FLOPS MAX_CHAIN ; prints one line a chain and exits 1 on a miss
"""
import sys


def main():
    path, expected, longest_allowed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    lines = open(path).read().split("\n")
    chains = int(lines[0].split()[1])
    cycles = int(lines[0].split()[3])
    rows = [line.split() for line in lines[1:] if line.strip()]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != chains or len(row[1]) != chains for row in rows):
        print(f"FAIL flush file {path}: {len(rows)} of {cycles} cycles read")
        sys.exit(1)
    passed = 0
    failed = 0
    total = 0
    for chain in range(chains):
        column = chains - 1 - chain
        bits_in = "".join(row[0][column] for row in rows)
        bits_out = "".join(row[1][column] for row in rows)
        if set(bits_out) - set("01"):
            print(f"FAIL chain {chain}: scan_out[{chain}] is unknown")
            failed += 1
            continue
        inverted_in = bits_in.translate(str.maketrans("01", "10"))
        found = None
        # out after edge k holds the bit that entered before edge k - (flops - 1)
        for flops in range(1, longest_allowed + 2):
            lag = flops - 1
            if bits_out[lag:] == bits_in[:cycles - lag]:
                found = (flops, "upright")
                break
            if bits_out[lag:] == inverted_in[:cycles - lag]:
                found = (flops, "inverted")
                break
        if found is None:
            print(f"FAIL chain {chain}: the stream never arrives at scan_out[{chain}] within {longest_allowed} flops")
            failed += 1
            continue
        flops, polarity = found
        total += flops
        verdict = "pass" if flops <= longest_allowed else "FAIL"
        if verdict == "FAIL":
            failed += 1
        else:
            passed += 1
        print(f"{verdict} chain {chain}: {flops} flops, {polarity}, {cycles - flops + 1} bits compared")
    if failed == 0 and total != expected:
        print(f"FAIL chains hold {total} flops, the netlist has {expected} scan flops")
        failed += 1
    else:
        print(f"chains hold {total} flops of {expected} scan flops in the netlist")
        passed += 1
    print(f"scan_flush: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
