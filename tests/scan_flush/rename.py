"""Copy a netlist, renaming each instance that bears the name of a net, which Verilator refuses.

usage: rename.py IN.v OUT.v ; prints the count renamed
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
renamed = []


def rename(match):
    cell, name = match.group(1), match.group(2)
    if name in nets:
        renamed.append(name)
        return f"{match.group(0)[:match.start(2) - match.start(0)]}{name}_instance{match.group(0)[match.end(2) - match.start(0):]}"
    return match.group(0)


text = re.sub(r"^ (\w+) (\S+) \(", rename, text, flags=re.M)
open(target, "w").write(text)
print(f"renamed {len(renamed)} instances that bear a net's name{': ' + ' '.join(renamed[:3]) if renamed else ''}")
