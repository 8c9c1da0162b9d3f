import re
import sys

source, target, names = sys.argv[1:4]
drop = {line.strip().replace("\\", "") for line in open(names) if line.strip()}
mapped = {}
entry = re.compile(r"^(\*\d+)\s+(\S+)")
kept = removed = 0
skipping = False
in_nets = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        if line.startswith("*D_NET"):
            in_nets = True
            token = line.split()[1]
            name = mapped.get(token, token).replace("\\", "")
            if name in drop:
                skipping = True
                removed += 1
                continue
            kept += 1
        elif not in_nets:
            match = entry.match(line)
            if match:
                mapped[match.group(1)] = match.group(2)
        out.write(line)
if skipping:
    sys.exit(f"spef_keep: {source} ends inside a net")
print(f"spef_keep: {kept} nets kept, {removed} left out of {target}")
