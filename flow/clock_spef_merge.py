import re
import sys

# Units of the estimate's SPEF, to which the extraction's figures are scaled
CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


def read_header_units(lines):
    units = {}
    for line in lines:
        match = re.match(r"\*(C|R)_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            units[match.group(1)] = (float(match.group(2)), match.group(3).upper())
        if line.startswith("*D_NET"):
            break
    if set(units) != {"C", "R"}:
        sys.exit("no C_UNIT or R_UNIT line")
    return units


def scale(units, kind, table):
    value, name = units[kind]
    if name not in table:
        sys.exit(f"unknown {kind}_UNIT {name}")
    return value * table[name]


estimate_path, clock_path, merged_path = sys.argv[1:4]
with open(estimate_path) as file:
    estimate = file.read().splitlines()
with open(clock_path) as file:
    clock = file.read().splitlines()

estimate_units = read_header_units(estimate)
clock_units = read_header_units(clock)
cap_factor = scale(clock_units, "C", CAP_UNITS) / scale(estimate_units, "C", CAP_UNITS)
res_factor = scale(clock_units, "R", RES_UNITS) / scale(estimate_units, "R", RES_UNITS)

# NAME MAP OF THE EXTRACTION
names = {}
in_map = False
for line in clock:
    if line.startswith("*NAME_MAP"):
        in_map = True
        continue
    if in_map:
        match = re.match(r"\*(\d+)\s+(\S+)$", line)
        if match:
            # The extractor escapes the dots in names, and the estimate does not.
            names[match.group(1)] = match.group(2).replace("\\.", ".")
        elif line.strip() and not line.startswith("*"):
            sys.exit(f"unparsed name map line: {line}")
        elif line.startswith("*") and not re.match(r"\*\d+", line):
            in_map = False


def unmap(text):
    def replace(match):
        index = match.group(1)
        if index not in names:
            sys.exit(f"*{index} is not in the name map")
        return names[index]

    return re.sub(r"\*(\d+)(?=[:\s]|$)", replace, text)


# NETS OF THE EXTRACTION
nets = []
section = None
count = 0
for line in clock:
    if line.startswith("*D_NET"):
        _, name, total = line.split()
        nets.append(f"*D_NET {unmap(name)} {float(total) * cap_factor:g}")
        count += 1
        section = None
        continue
    if not nets:
        continue
    if line.startswith("*CONN") or line.startswith("*END"):
        section = None
        nets.append(unmap(line))
    elif line.startswith("*CAP"):
        section = "cap"
        nets.append(line)
    elif line.startswith("*RES"):
        section = "res"
        nets.append(line)
    elif section == "cap":
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * cap_factor:g}"
        nets.append(unmap(" ".join(fields)))
    elif section == "res":
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * res_factor:g}"
        nets.append(unmap(" ".join(fields)))
    else:
        nets.append(unmap(line))

clock_nets = {line.split()[1] for line in nets if line.startswith("*D_NET")}

# MERGE
# The estimate's own entry for a clock net, if it has one, gives way to the extraction.
merged = []
skip = False
replaced = 0
for line in estimate:
    if line.startswith("*D_NET"):
        skip = line.split()[1] in clock_nets
        replaced += skip
    if not skip:
        merged.append(line)
    if skip and line.startswith("*END"):
        skip = False
merged.extend(nets)
with open(merged_path, "w") as file:
    file.write("\n".join(merged) + "\n")
print(f"clock SPEF merge: {count} extracted nets added, {replaced} estimated nets replaced")
if count == 0:
    sys.exit("the extraction holds no net")
