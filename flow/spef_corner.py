import sys

# Capacitance at the slow and fast corners is the nominal extraction's
# scaled by the spread of the kit's RC corners.
nominal, out, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(nominal) as source:
    text = source.read()
unit = "*C_UNIT 1 PF"
if text.count(unit) != 1:
    sys.exit(f"{nominal}: no single '{unit}' line")
with open(out, "w") as target:
    target.write(text.replace(unit, f"*C_UNIT {scale:g} PF", 1))
