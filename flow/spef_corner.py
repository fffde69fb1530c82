import sys
# Sign-off takes the slow and fast corners from the kit's nominal rules with
# the grounded capacitance scaled by the spread of its RC corners (1.12 and
# 0.88); coupling capacitance stays as extracted.
nominal, out, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0
with open(nominal) as source, open(out, "w") as target:
    for line in source:
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and line.strip():
            fields = line.split()
            if len(fields) == 3:
                fields[2] = f"{float(fields[2]) * scale:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            elif len(fields) != 4:
                sys.exit(f"{nominal}: can't read the capacitance line: {line.strip()}")
        target.write(line)
if not scaled:
    sys.exit(f"{nominal}: no grounded capacitance found")
