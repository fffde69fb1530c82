import os
import re
import subprocess
import sys

LIMIT = re.compile(r"^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path\b")


def clock_path_limit(sdc):
    limits = []
    with open(sdc) as source:
        for line in source:
            if line.lstrip().startswith("#") or "set_max_transition" not in line:
                continue
            if "-clock_path" not in line:
                continue
            match = LIMIT.match(line)
            if not match:
                sys.exit(f"{sdc}: can't read the limit in: {line.strip()}")
            limits.append(float(match.group(1)))
    return min(limits) if limits else None


def main():
    modes = {"func": sys.argv[1], "shift": sys.argv[2]}
    env = os.environ
    corners = {
        "slow": f"{env['SLOW_LIB']} {env['MACRO_SLOW_LIBS']}",
        "typ": f"{env['TYP_LIB']} {env['MACRO_TYP_LIBS']}",
        "fast": f"{env['FAST_LIB']} {env['MACRO_FAST_LIBS']}",
    }
    failed = checked = 0
    for mode, sdc in modes.items():
        limit = clock_path_limit(sdc)
        if limit is None:
            print(f"{mode}: {sdc} sets no set_max_transition -clock_path, so there is no clock-path limit to hold the tree to")
            continue
        for corner, libs in corners.items():
            spef = os.path.join(env["VIEWS"], f"{env['DESIGN']}_{corner}.spef")
            run = dict(env, MODE=mode, CORNER=corner, MODE_SDC=sdc, CORNER_LIBS=libs,
                       SPEF=spef, CLOCK_SLEW_LIMIT=str(limit))
            result = subprocess.run(["openroad", "-threads", "4", "-exit", "tests/layout/clock_slew.tcl"],
                                    env=run, capture_output=True, text=True, timeout=1800)
            lines = [line for line in result.stdout.splitlines() if not line.startswith("[")]
            print("\n".join(lines[-22:]))
            checked += 1
            if result.returncode:
                failed += 1
    if failed:
        sys.exit(f"FAIL: clock slew over the limit or not checked in {failed} of {checked} runs")
    print("PASS" if checked else "N/A: no mode sets a clock-path slew limit")


if __name__ == "__main__":
    main()
