import sys
# Sign-off takes the slow and fast corners from the kit's nominal rules with
# every capacitance, grounded and coupling, scaled by the spread of its RC
# corners (1.12 and 0.88), as the unit line of its SPEF files shows.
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
            if len(fields) not in (3, 4):
                sys.exit(f"{nominal}: can't read the capacitance line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        target.write(line)
if not scaled:
    sys.exit(f"{nominal}: no capacitance found")
