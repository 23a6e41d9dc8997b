"""Port budgets of the late change in an SDC file (make port-budgets).

The sign-off configuration of the ECO revision binds the locked limits' entries for job_* and res_* (0.40 and
0.45 ns) in the func mode, since the first entry that matches a port binds, so it does not hold the re-plan's SDC
to the late change's 0.50 ns job-stream input delay and 0.55 ns result-stream output delay there (Hyssop-PSC
specification, section The late change). This check reads the SDC itself: for each named port, the last
set_input_delay or set_output_delay -max that covers it (an SDC's later delay replaces an earlier one unless it
says -add_delay) must be at least the budget, in ps as the SDC gives it.

    python3 port_budgets.py SDC [SDC ...]

Every set_input_delay and set_output_delay line must be understood; one that is not fails the check, as does a
named port that no line covers.
"""
import fnmatch
import re
import sys

# ports that stand for each stream (bus ends and the single bits), and the budgets of the late change in ps
BUDGETS = {
    "input": {"ports": ["job_tvalid", "job_tdata[0]", "job_tdata[127]"], "min_ps": 500.0},
    "output": {"ports": ["res_tvalid", "res_tlast", "res_tdata[0]", "res_tdata[127]"], "min_ps": 550.0},
}

GET_PORTS = re.compile(r"^\[get_ports\s+(\{[^}]*\}|\S+)\]$")
SET_PORTS = re.compile(r"^set\s+(\w+)\s+(\[get_ports\s+(?:\{[^}]*\}|\S+)\])\s*$")
DELAY = re.compile(r"^set_(input|output)_delay\s+(.*)$")


def fail(message):
    print(f"port_budgets: FAIL {message}")
    sys.exit(1)


def patterns(text, variables, where):
    text = text.strip()
    if text.startswith("$"):
        name = text[1:]
        if name not in variables:
            fail(f"{where}: port variable {text} is not set by a line this check reads")
        return variables[name]
    match = GET_PORTS.match(text)
    if not match:
        fail(f"{where}: ports '{text}' not understood")
    return match.group(1).strip("{}").split()


def covers(pattern, port):
    # SDC patterns glob on names; a bracket in a port name is literal
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def read(path):
    """Return {(kind, port): (max_ps, line)} for the named ports of BUDGETS."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    variables = {}
    found = {}
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip() if not raw.lstrip().startswith("#") else ""
        where = f"{path}:{number}"
        if not line:
            continue
        if line.endswith("\\"):
            fail(f"{where}: continued lines are not read by this check")
        set_ports = SET_PORTS.match(line)
        if set_ports:
            variables[set_ports.group(1)] = patterns(set_ports.group(2), variables, where)
            continue
        delay = DELAY.match(line)
        if not delay:
            continue
        kind, rest = delay.groups()
        # options first, then the delay value, then the ports
        tokens = re.match(r"^((?:\{\*\}\$\w+\s+|-clock\s+\S+\s+|-(?:max|min|add_delay|reference_pin\s+\S+)\s+)*)"
                          r"(-?[0-9.]+)\s+(.+)$", rest)
        if not tokens:
            fail(f"{where}: '{line}' not understood")
        options, value, ports = tokens.groups()
        if "-add_delay" in options:
            fail(f"{where}: -add_delay is not read by this check")
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        names = patterns(ports, variables, where)
        if "max" not in sides:
            continue
        for port in BUDGETS[kind]["ports"]:
            if any(covers(pattern, port) for pattern in names):
                found[(kind, port)] = (float(value), where)
    return found


def main(paths):
    if not paths:
        fail("usage: port_budgets.py SDC [SDC ...]")
    misses = 0
    for path in paths:
        found = read(path)
        for kind, budget in BUDGETS.items():
            for port in budget["ports"]:
                if (kind, port) not in found:
                    print(f"port_budgets: {path}: no {kind} delay -max covers {port}")
                    misses += 1
                    continue
                value, where = found[(kind, port)]
                verdict = "ok" if value >= budget["min_ps"] else "MISS"
                misses += verdict == "MISS"
                print(f"port_budgets: {where}: {port} {kind} -max {value:g} ps, at least {budget['min_ps']:g}: {verdict}")
    if misses:
        fail(f"{misses} ports under their budget or not covered")
    print(f"port_budgets: PASS {len(paths)} files")


if __name__ == "__main__":
    main(sys.argv[1:])
