# Deliberate test bug: damages the scan chains in a copy of a gate-level netlist
# Run: python3 tests/cases/scan_shift/scan_chain.py swap-si|tie-si|tie-se NETLIST COPY [FLOP ...]
import re
import sys

FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)

mode, source, copy = sys.argv[1:4]
chosen = sys.argv[4:]
text = open(source).read()
flops = {match.group(2): match for match in FLOP.finditer(text)}
if not flops:
    sys.exit(f"scan_chain.py: no SDFH flop in {source}")

# Default victims: the first flop in the file and the one halfway down
if not chosen:
    names = list(flops)
    chosen = [names[0], names[len(names) // 2]]
victims = [flops[name] for name in chosen]


def pin(match, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", match.group(3))
    if not found:
        sys.exit(f"scan_chain.py: {match.group(2)} has no {name} connection")
    return found


# Edits are applied from the end of the file, so earlier offsets stay valid.
edits = []
if mode == "swap-si":
    first, second = (pin(victim, "SI") for victim in victims[:2])
    edits.append((victims[0].start(3) + first.start(1), victims[0].start(3) + first.end(1), second.group(1)))
    edits.append((victims[1].start(3) + second.start(1), victims[1].start(3) + second.end(1), first.group(1)))
elif mode in ("tie-si", "tie-se"):
    found = pin(victims[0], mode[-2:].upper())
    edits.append((victims[0].start(3) + found.start(1), victims[0].start(3) + found.end(1), "1'b0"))
else:
    sys.exit(f"scan_chain.py: unknown fault {mode}")

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(copy, "w").write(text)
print(f"scan_chain.py: {mode} on {', '.join(victim.group(2) for victim in victims[:2 if mode == 'swap-si' else 1])}")
