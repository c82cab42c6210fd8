#!/usr/bin/env python3
import argparse
import re
import sys

CONTROL_FIELDS = ["up_ready", "awready_wready", "arready", "scan_out", "bist_done", "bist_fail"] + [
    f"port{i}_{name}" for i in range(4) for name in ("valid", "update")]
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)u_\w*(sync|reset)\.stage1\$")
EXIT_STAGE = re.compile(r"\.exit_stage[12](\$|$)")


def read_trace(path):
    trace = {"header": None, "outputs": [], "phases": [], "crossings": [], "resets": [], "guard": None,
             "end": None, "stopped": None}
    with open(path) as file:
        for line in file:
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "H":
                trace["header"] = rest.split()
            elif kind == "O":
                trace["outputs"].append(rest)
            elif kind == "P":
                trace["phases"].append(rest)
            elif kind == "C":
                trace["crossings"].append(rest)
            elif kind == "R":
                trace["resets"].append(rest)
            elif kind == "G":
                trace["guard"] = [int(word) for word in rest.split()]
            elif kind == "E":
                trace["end"] = rest
            elif kind == "T":
                trace["stopped"] = rest
    return trace


def differing_fields(header, reference, delayed):
    pairs = zip(reference.split(), delayed.split())
    return [f"{name} {ours} != {theirs}" for name, (ours, theirs) in zip(header, pairs) if ours != theirs]


# RESET WINDOWS
# A window runs from an assertion of the reset pins to the next step of the sequence after
# their release, which is eight core cycles later.
def reset_windows(trace):
    starts = [int(line.split()[1]) for line in trace["phases"]]
    windows = []
    start = None
    for line in trace["resets"]:
        words = line.split()
        if words[0] == "assert":
            start = int(words[1])
        elif words[0] == "release" and start is not None:
            end = min((at for at in starts if at > int(words[1])), default=int(words[1]))
            windows.append((start, end))
            start = None
    return windows


# One violation a line: time, instance, cell, check and the time of the data event, in ps
def read_violations(path):
    with open(path) as file:
        rows = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    return [(int(row[0]), row[1], row[2], row[3], int(row[4])) for row in rows]


# PROBE
# The probe run writes every change of the checked pins of each register or clock gate named
# in the first run's report. A pin that changes exactly at a violation's data event is the
# pin that the check saw.
CHECKED_PINS = {
    "sg13g2_sdfrbp_": ("D", "SCD", "SCE", "RESET_B"),
    "sg13g2_dfrbp_": ("D", "RESET_B"),
    "sg13g2_slgcp_": ("GATE", "SCE"),
    "sg13g2_lgcp_": ("GATE",),
}
EVERY_CHECKED_PIN = ("D", "SCD", "SCE", "RESET_B", "GATE")


def checked_pins(cell):
    for prefix, pins in CHECKED_PINS.items():
        if cell.startswith(prefix):
            return pins
    raise SystemExit(f"no checked pins known for cell {cell}")


# Cells of a partition are named within u_portN, and the flat netlists keep dots in names.
def split_instance(instance):
    match = re.match(r"(asrc_delay_tb\.dut(?:\.u_port[0-3])?)\.(.*)$", instance)
    if not match:
        raise SystemExit(f"unexpected instance {instance}")
    return match.group(1), match.group(2)


def write_probe(violations, path, changes_path):
    cells = {instance: cell for _, instance, cell, _, _ in violations}
    with open(path, "w") as file:
        file.write("`timescale 1ns/1ps\nmodule asrc_delay_probe;\n\n")
        file.write(f'  integer changes = $fopen("{changes_path}", "w");\n\n')
        for instance in sorted(cells):
            scope, name = split_instance(instance)
            for pin in checked_pins(cells[instance]):
                net = f"{scope}.\\{name} .{pin}"
                file.write(f'  always @({net})\n    $fwrite(changes, "%0d {instance} {pin} %b\\n", '
                           f"longint'($realtime * 1000.0), {net});\n")
        file.write("\nendmodule\n")
    print(f"PROBE {len(cells)} registers")


def read_probe(path):
    changes = {}
    with open(path) as file:
        for line in file:
            time_ps, instance, pin, value = line.split()
            changes.setdefault((instance, pin), []).append((int(time_ps), value))
    return changes


def value_at(changes, key, time_ps):
    value = "x"
    for at, new in changes.get(key, []):
        if at > time_ps:
            break
        value = new
    return value


def pins_at(changes, instance, time_ps):
    return [pin for pin in EVERY_CHECKED_PIN if any(at == time_ps for at, _ in changes.get((instance, pin), []))]


def phase_at(trace, time_ps):
    name = "start"
    for line in trace["phases"]:
        _, at, phase = line.split()
        if int(at) <= time_ps:
            name = phase
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-probe", nargs=2, metavar=("MODULE", "CHANGES"),
                        help="write the probe module for the report, which writes CHANGES, and stop")
    parser.add_argument("--probe", help="pin changes written by the probe run")
    parser.add_argument("--reference")
    parser.add_argument("--trace")
    parser.add_argument("--violations", required=True)
    parser.add_argument("--corner")
    parser.add_argument("--shown", type=int, default=10)
    arguments = parser.parse_args()

    violations = read_violations(arguments.violations)
    if arguments.write_probe:
        write_probe(violations, *arguments.write_probe)
        return 0
    if not (arguments.reference and arguments.trace and arguments.corner):
        parser.error("a comparison needs --reference, --trace and --corner")

    corner = arguments.corner
    reference = read_trace(arguments.reference)
    delayed = read_trace(arguments.trace)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {corner}: {message}")

    # COMPLETE RUNS
    for name, trace in (("zero-delay", reference), (corner, delayed)):
        if trace["stopped"] is not None:
            fail(f"the {name} run stopped at its time limit (cycle and phase {trace['stopped']})")
        elif trace["end"] is None:
            fail(f"the {name} trace has no end line")
    if reference["header"] != delayed["header"] or reference["header"] is None:
        fail("the traces have different or no headers")
        return finish(corner, failures)
    header = reference["header"]

    # SOMETHING TO COMPARE
    # Every port must show frames with samples, the run must shift and BIST must finish. The
    # BIST pins are judged in functional cycles only, because in shift cycles they show the
    # chains' contents.
    index = {name: position for position, name in enumerate(header)}
    samples = [0] * 4
    shift_lines = 0
    bist_done = 0
    bist_failed = 0
    unknown = 0
    configured = False
    for line in reference["outputs"]:
        words = line.split()
        for port in range(4):
            if words[index[f"port{port}_valid"]] == "1" and set(words[index[f"port{port}_sample"]]) != {"0"}:
                samples[port] += 1
        shift_lines += words[index["mode"]] == "shift"
        functional = words[index["mode"]] == "func"
        bist_done += functional and words[index["bist_done"]] == "1"
        bist_failed += functional and words[index["bist_done"]] == "1" and words[index["bist_fail"]] != "0"
        if not configured and words[index["up_ready"]] == "1":
            configured = True
        # In shift cycles the output registers show the chains' contents, which may hold a
        # register's unknown value, such as a gated stage loaded from an unwritten memory word.
        if configured and functional and any(set(words[index[name]]) - set("0123456789abcdef")
                                             for name in CONTROL_FIELDS):
            unknown += 1
    print(f"TRACE {corner}: {len(reference['outputs'])} cycles, frames with samples by port {samples}, "
          f"{shift_lines} shift cycles, bist_done high for {bist_done} cycles")
    if min(samples) == 0:
        fail(f"a port shows no frame with samples {samples}, so there is nothing to compare there")
    if shift_lines == 0 or bist_done == 0:
        fail("the reference trace has no scan shift or no finished BIST run")
    if bist_failed:
        fail("the BIST run reports a failing memory")
    if unknown:
        fail(f"{unknown} reference cycles have an unknown control output after reset")

    # OUTPUTS, CYCLE FOR CYCLE
    if len(reference["outputs"]) != len(delayed["outputs"]):
        fail(f"{len(reference['outputs'])} traced cycles in the zero-delay run, {len(delayed['outputs'])} "
             f"in the {corner} run")
    # Both runs start from X, and the delayed run's first reset reaches the output registers
    # later in its cycle, so the cycles before the first configuration step are counted and
    # not compared.
    first = next((int(line.split()[0]) for line in reference["phases"] if line.split()[2] == "configuration"), 0)
    early = sum(1 for ours, theirs in zip(reference["outputs"][:first], delayed["outputs"][:first]) if ours != theirs)
    print(f"POWER-UP {corner}: {early} of the first {first} cycles differ while the first reset takes hold")
    mismatches = 0
    for ours, theirs in zip(reference["outputs"][first:], delayed["outputs"][first:]):
        if ours != theirs:
            mismatches += 1
            if mismatches <= arguments.shown:
                cycle = ours.split()[0]
                print(f"  cycle {cycle}: " + "; ".join(differing_fields(header, ours, theirs)[:4]))
    compared = min(len(reference["outputs"]), len(delayed["outputs"])) - first
    print(f"OUTPUTS {corner}: {compared - mismatches} of {compared} cycles equal")
    if mismatches:
        fail(f"{mismatches} traced cycles differ from the zero-delay run")
    for kind in ("phases", "crossings", "resets"):
        if reference[kind] != delayed[kind]:
            fail(f"the {kind} differ from the zero-delay run")

    # CROSSINGS
    # Every toggle and stream reset release must fall inside the harness's guard window, clear
    # of the core edge where the two runs could see it on different cycles.
    if reference["guard"] is None or reference["guard"] != delayed["guard"]:
        fail("the traces give no guard window or different ones")
        return finish(corner, failures)
    guard_early, guard_late = reference["guard"]
    near = []
    for line in delayed["crossings"] + [line for line in delayed["resets"] if line.split()[0].isdigit()]:
        port, at, distance = (int(word) for word in line.split())
        if not guard_early <= distance <= guard_late:
            near.append(f"port {port} at {at} ps, {distance} ps after a core edge")
    distances = [int(line.split()[2]) for line in delayed["crossings"]]
    if distances:
        print(f"CROSSINGS {corner}: {len(distances)} instants, {min(distances)} to {max(distances)} ps "
              f"after a core edge, guard {guard_early} to {guard_late} ps")
    else:
        fail("no sample instant crossed into the core domain")
    for line in near:
        fail(f"crossing too near a core edge: {line}")

    # TIMING CHECKS
    # Every violation is listed with the pin that changed. Expected are those of a register
    # held in reset inside a reset window, those at a synchronizer's first stage and those on
    # a scan input while scan enable is low, which the cell's multiplexer does not pass, and
    # in an exit from test mode those at a clock gate's enable and the exit flip-flops'
    # recovery and removal. Any other fails the run.
    windows = reset_windows(delayed)
    changes = read_probe(arguments.probe) if arguments.probe else {}
    groups = {}
    for time_ps, instance, cell, check, event_ps in violations:
        pins = pins_at(changes, instance, event_ps)
        pin = "/".join(pins) if pins else "unknown pin"
        held = value_at(changes, (instance, "RESET_B"), event_ps) == "0"
        if held and any(start <= time_ps <= end for start, end in windows):
            cause = "reset"
        elif SYNCHRONIZER_FIRST_STAGE.search(split_instance(instance)[1]):
            cause = "synchronizer"
        elif pins == ["SCD"] and value_at(changes, (instance, "SCE"), event_ps) == "0":
            cause = "scan-input"
        elif cell.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")) and pins == ["GATE"] \
                and phase_at(delayed, time_ps).startswith("exit"):
            # At the fall of test_mode every domain's reset asserts at once, and a gate that
            # opens in its group's reset opens with it, at no fixed time in its clock.
            cause = "exit"
        elif EXIT_STAGE.search(split_instance(instance)[1]) and check in ("$recovery", "$removal") \
                and phase_at(delayed, time_ps).startswith("exit"):
            # The exit flip-flops are cleared by test_mode, whose fall is the asynchronous
            # input of their two-stage synchronizer, so the clear's release lands at no fixed
            # time in their clock.
            cause = "exit"
        else:
            cause = "other"
        name = instance.removeprefix("asrc_delay_tb.dut.")
        levels = " ".join(f"{level}={value_at(changes, (instance, level), event_ps)}" for level in ("SCE", "RESET_B"))
        key = (cause, name, cell, check, f"{pin} ({levels})")
        earliest, latest, count, phase = groups.get(key, (time_ps, time_ps, 0, phase_at(delayed, time_ps)))
        groups[key] = (min(earliest, time_ps), max(latest, time_ps), count + 1, phase)
    causes = {}
    for key, value in groups.items():
        causes[key[0]] = causes.get(key[0], 0) + value[2]
    print(f"VIOLATIONS {corner}: {len(violations)} on {len({key[1] for key in groups})} instances, by cause "
          + ", ".join(f"{cause} {count}" for cause, count in sorted(causes.items())))
    for (cause, name, cell, check, pin), (earliest, latest, count, phase) in sorted(groups.items(),
                                                                                    key=lambda item: item[1][0]):
        print(f"  {cause} {check} {pin} {name} ({cell}) x{count}, {earliest} to {latest} ps, {phase}")
    others = sum(1 for key in groups if key[0] == "other")
    if others:
        fail(f"{others} registers violate a timing check for no expected cause")

    return finish(corner, failures)


def finish(corner, failures):
    if failures:
        print(f"DELAY SIMULATION FAIL {corner}: {len(failures)} findings")
        return 1
    print(f"DELAY SIMULATION PASS {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
