import sys
from pathlib import Path

SCENES = ["slow", "fast", "shift_slow", "shift_fast"]
VARIANTS = ["flow", "coupling", "unit", "mix", "signoff", "signoff_reread", "fixed",
            "flow_no_derate", "signoff_no_derate", "flow_no_crpr", "signoff_no_crpr", "eco_b", "nominal"]
COLUMNS = ["signoff", "slack", "gap", "launch", "data", "capture", "crpr", "check"]


def fail(text):
    sys.exit(f"hold_gap: {text}")


def read_report(path):
    """{scene: {"worst": ns, "ends": {pin: {column: ns}}, "order": [pin]}}"""
    if not path.is_file():
        fail(f"no report {path}")
    scenes = {}
    table = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["scene", "endpoint"]:
            table = True
            continue
        if not table or not fields:
            continue
        scene = scenes.setdefault(fields[0], {"worst": None, "ends": {}, "order": []})
        if fields[1:3] == ["worst", "hold"] and len(fields) == 4:
            scene["worst"] = float(fields[3])
        elif len(fields) == 2 + len(COLUMNS):
            scene["ends"][fields[1]] = dict(zip(COLUMNS, map(float, fields[2:])))
            scene["order"].append(fields[1])
        else:
            fail(f"{path}: can't read the line: {line}")
    for name in SCENES:
        if name not in scenes or scenes[name]["worst"] is None or not scenes[name]["ends"]:
            fail(f"{path}: no table for scene {name}")
    return scenes


def ps(value):
    return f"{value * 1000:+.1f}"


def spread(values):
    return f"{min(values) * 1000:+.1f} to {max(values) * 1000:+.1f}"


folder = Path(sys.argv[1])
runs = {name: read_report(folder / f"{name}.rpt") for name in VARIANTS}
base = runs["flow"]
for name, run in runs.items():
    for scene in SCENES:
        if run[scene]["order"] != base[scene]["order"]:
            fail(f"{name}.rpt has other ends than flow.rpt in scene {scene}")


def slack(run, scene, pin):
    return runs[run][scene]["ends"][pin]["slack"]


def reference(scene, pin):
    return base[scene]["ends"][pin]["signoff"]


# The coupling factor of the timer must stand for a file whose every
# capacitance is scaled, or the steps below mean nothing.
apart = max(abs(slack("coupling", scene, pin) - slack("unit", scene, pin))
            for scene in SCENES for pin in base[scene]["order"])
if apart > 0.0002:
    fail(f"coupling factor and scaled unit line differ by {apart * 1000:.1f} ps")
print(f"Coupling factor against a scaled unit line: at most {apart * 1000:.1f} ps apart\n")

print("Worst hold per scene (ns)")
print(f"{'scene':<11} {'sign-off':>9} {'routing':>9} {'fixed':>9} {'sign-off RC':>12} {'as ECO B':>9} {'nominal':>9}")
for scene in SCENES:
    first = base[scene]["order"][0]
    print(f"{scene:<11} {reference(scene, first):9.4f} {base[scene]['worst']:9.4f} "
          f"{runs['fixed'][scene]['worst']:9.4f} {runs['signoff_reread'][scene]['worst']:12.4f} "
          f"{runs['eco_b'][scene]['worst']:9.4f} {runs['nominal'][scene]['worst']:9.4f}")

# Each step replaces one input of the routing stage's timing with sign-off's;
# the steps add up to sign-off's slack less the routing stage's.
steps = [
    ("coupling capacitance left unscaled", "flow", "coupling"),
    ("capacitance per net of the two extractions", "coupling", "mix"),
    ("wiring and resistance of the two extractions", "mix", "signoff"),
    ("port delays' reference register", "signoff", "signoff_reread"),
    ("timer and scenes", "signoff_reread", None),
]
print("\nSlack that sign-off reads over the routing stage, by cause (ps):"
      " worst end of each scene, and the range over its five worst")
for label, before, after in steps + [("all causes", "flow", None)]:
    print(f"\n{label}")
    for scene in SCENES:
        values = []
        for pin in base[scene]["order"]:
            later = reference(scene, pin) if after is None else slack(after, scene, pin)
            values.append(later - slack(before, scene, pin))
        print(f"  {scene:<11} {ps(values[0]):>7}   {spread(values)}")

print("\nGap on the worst end of each scene (ps), sign-off's parasitics less the routing stage's,"
      " with the settings of both constraints and with one of them off in both runs")
print(f"{'scene':<11} {'as set':>8} {'no derate':>10} {'no CRPR':>9}")
for scene in SCENES:
    pin = base[scene]["order"][0]
    gaps = [slack(later, scene, pin) - slack(earlier, scene, pin) for earlier, later in
            [("flow", "signoff"), ("flow_no_derate", "signoff_no_derate"), ("flow_no_crpr", "signoff_no_crpr")]]
    print(f"{scene:<11} {ps(gaps[0]):>8} {ps(gaps[1]):>10} {ps(gaps[2]):>9}")

print("\nWorst end of each scene, sign-off's parasitics less the routing stage's (ps):"
      " launch and capture latency, data delay, pessimism removed, library check")
print(f"{'scene':<11} {'endpoint':<50} {'launch':>7} {'data':>7} {'capture':>8} {'crpr':>7} {'check':>7}")
for scene in SCENES:
    pin = base[scene]["order"][0]
    before = base[scene]["ends"][pin]
    after = runs["signoff"][scene]["ends"][pin]
    print(f"{scene:<11} {pin:<50} " + " ".join(
        f"{ps(after[column] - before[column]):>{width}}"
        for column, width in [("launch", 7), ("data", 7), ("capture", 8), ("crpr", 7), ("check", 7)]))

print("\nLayout tool less sign-off on the five worst ends (ps)")
print(f"{'scene':<11} {'routing':>16} {'fixed':>16} {'sign-off RC':>16} {'as ECO B':>16} {'nominal':>16}")
for scene in SCENES:
    cells = []
    for run in ["flow", "fixed", "signoff_reread", "eco_b", "nominal"]:
        cells.append(spread([slack(run, scene, pin) - reference(scene, pin) for pin in base[scene]["order"]]))
    print(f"{scene:<11} " + " ".join(f"{cell:>16}" for cell in cells))
