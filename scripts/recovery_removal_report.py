import argparse
import os
import re
import sys
import textwrap

CORNERS = ("ss", "ff")
CHECKS = ("recovery", "removal")
DOMAINS = ("core_clk", "cfg_clk", "smp_clk", "rec_clk")


class ReportError(Exception):
    pass


def number(value):
    return f"{value:,}"


def read_check(path, mode):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    result = {"cuts": {}, "totals": {}, "pins": [], "tied": {}, "period": None}
    columns = None
    for line in lines:
        if line.startswith("# "):
            text = line[2:]
            if match := re.fullmatch(r"(\S+), mode (\S+)(?:, core_clk ([0-9.]+) ns)?, parasitics: (.*)", text):
                result["stage"], file_mode, period, result["parasitics"] = match.groups()
                if file_mode != mode:
                    raise ReportError(f"{path}: mode {file_mode}, expected {mode}")
                if period:
                    result["period"] = float(period)
            elif match := re.fullmatch(r"netlist (\d+) asynchronous pins by Liberty function "
                                       r"\((\d+) clear, (\d+) preset\), (\d+) by pin name .*", text):
                result["netlist"], result["clear"], result["preset"], result["by_name"] = map(int, match.groups())
            elif match := re.fullmatch(r"spare (\d+) unused spare flops left out with (\d+) asynchronous pins, "
                                       r"(\d+) pins tied high", text):
                result["spare_flops"], result["spare_pins"], result["tied_count"] = map(int, match.groups())
            elif match := re.fullmatch(r"tied (\S+) by (\S+)", text):
                result["tied"][match.group(1)] = match.group(2)
            elif match := re.fullmatch(r"cut (port|pin|clock) (\S+): (.+)", text):
                result["cuts"][match.group(2)] = match.group(3)
            elif match := re.fullmatch(r"total (\S+) (ss|ff) (recovery|removal) (\d+) of (\d+), "
                                       r"bound (\d+), cut (\d+), missing (\d+)", text):
                checked, pins, bound, cut, missing = map(int, match.groups()[3:])
                result["totals"][match.group(2), match.group(3)] = dict(
                    checked=checked, pins=pins, bound=bound, cut=cut, missing=missing)
            elif text.startswith(("slack in ns", "worst ")):
                pass
            else:
                raise ReportError(f"{path}: unknown header line: {line}")
            continue
        fields = line.split()
        if columns is None:
            columns = fields
            if columns[:7] != ["pin", "domain", "ss_recovery", "ss_removal", "ff_recovery", "ff_removal", "reset_net"]:
                raise ReportError(f"{path}: unknown table header: {line}")
            continue
        if len(fields) < 7:
            raise ReportError(f"{path}: short table row: {line}")
        if fields[1] not in DOMAINS + ("-",):
            raise ReportError(f"{path}: unknown domain {fields[1]}: {line}")
        slacks = {}
        for (corner, check), value in zip([(c, k) for c in CORNERS for k in CHECKS], fields[2:6]):
            if value in ("cut", "MISSING"):
                slacks[corner, check] = value
            else:
                try:
                    slacks[corner, check] = float(value)
                except ValueError:
                    raise ReportError(f"{path}: bad slack {value}: {line}")
        notes = " ".join(fields[7:])
        result["pins"].append(dict(pin=fields[0], domain=fields[1], reset_net=fields[6], slacks=slacks,
                                   estimate="estimate" in notes))
    if mode == "func" and result.get("stage") and result["period"] is None:
        raise ReportError(f"{path}: no core_clk period in the first line")
    for key in ("stage", "netlist", "spare_flops"):
        if key not in result:
            raise ReportError(f"{path}: no {key} line")
    if len(result["tied"]) != result["tied_count"]:
        raise ReportError(f"{path}: {len(result['tied'])} tied pins listed for {result['tied_count']}")
    if len(result["totals"]) != len(CORNERS) * len(CHECKS):
        raise ReportError(f"{path}: totals missing")
    if len(result["pins"]) != result["netlist"]:
        raise ReportError(f"{path}: {len(result['pins'])} rows for {result['netlist']} pins")
    return result


def read_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    figures = {}
    section = None
    for line in lines:
        if match := re.fullmatch(r"# (\S+), mode (\S+), corner (\S+), parasitics (.*)", line):
            section = match.group(2), match.group(3)
            figures[section + ("database",)] = match.group(1), match.group(4)
            continue
        fields = line.split()
        if section is None or not fields or fields[0] == "figure":
            continue
        figures[section + (fields[0], fields[1])] = fields
    return figures


def core_release(figures):
    fields = figures.get(("func", "ss", "reset_release", "core_clk"))
    if fields is None:
        raise ReportError("figures: no core_clk reset release in func at ss")
    value = float(fields[3])
    return value, fields[-1]


def groups(check):
    found = {}
    for entry in check["pins"]:
        found.setdefault((entry["domain"], entry["reset_net"]), []).append(entry)
    order = {domain: index for index, domain in enumerate(DOMAINS)}
    return sorted(found.items(), key=lambda item: (order.get(item[0][0], len(order)), -len(item[1]), item[0][1]))


def worst(entries, corner, check):
    timed = [entry for entry in entries if isinstance(entry["slacks"][corner, check], float)]
    if not timed:
        states = {entry["slacks"][corner, check] for entry in entries}
        return " / ".join(sorted(states)), ""
    entry = min(timed, key=lambda item: item["slacks"][corner, check])
    mark = " (estimate)" if entry["estimate"] else ""
    return f"{entry['slacks'][corner, check]:.3f}{mark}", entry["pin"]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def prose(*parts):
    text = " ".join(part.strip() for part in parts)
    return textwrap.wrap(text, width=79, break_long_words=False, break_on_hyphens=False) + [""]


def literal(text):
    return f"``{text}``" if text else ""


def grade(period):
    return f"{1000.0 / period:.1f}".removesuffix(".0") + " MHz"


def group_tables(check):
    out = []
    for corner in CORNERS:
        rows = []
        for (domain, net), entries in groups(check):
            recovery, recovery_pin = worst(entries, corner, "recovery")
            removal, removal_pin = worst(entries, corner, "removal")
            rows.append([literal(domain), literal(net), number(len(entries)), recovery, literal(recovery_pin),
                         removal, literal(removal_pin)])
        out += [f"At {corner}:", ""]
        out += table(["domain", "reset net", "pins", "recovery", "worst recovery pin", "removal",
                      "worst removal pin"], rows)
        out += [""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, action="append", help="a func run, one for each grade")
    parser.add_argument("--shift", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--commit", required=True, help="the commit of the layout")
    parser.add_argument("--stage", help="the stage that every run must have read, with extracted SPEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise ReportError(f"{arguments.commit} is not a commit")
        funcs = sorted((read_check(path, "func") for path in arguments.func), key=lambda check: -check["period"])
        periods = [check["period"] for check in funcs]
        if len(set(periods)) != len(periods):
            raise ReportError(f"two func runs at one core_clk period: {periods}")
        checks = {f"func at {grade(check['period'])}": check for check in funcs}
        checks["shift"] = read_check(arguments.shift, "shift")
        figures = read_figures(arguments.figures)
        release, release_verdict = core_release(figures)
    except ReportError as error:
        print(f"recovery_removal_report: {error}", file=sys.stderr)
        return 1

    func = funcs[0]
    stage = func["stage"]
    netlist = func["netlist"]
    failures = []
    for run, check in checks.items():
        if check["stage"] != stage or check["netlist"] != netlist:
            failures.append(f"{run} was run on another database")
        if (check["spare_flops"], check["spare_pins"], check["tied"]) != (func["spare_flops"], func["spare_pins"],
                                                                      func["tied"]):
            failures.append(f"{run} and func differ in the pins left out")
        if check["by_name"] != check["netlist"]:
            failures.append(f"{run}: {check['netlist']} pins by function, {check['by_name']} by name")
        for (corner, kind), total in check["totals"].items():
            if total["pins"] != netlist or total["checked"] + total["cut"] + total["missing"] != netlist:
                failures.append(f"{run} {corner} {kind}: totals do not add up to {netlist}")
            if total["missing"]:
                failures.append(f"{run} {corner} {kind}: {total['missing']} of {netlist} pins missing")
            values = [entry["slacks"][corner, kind] for entry in check["pins"]]
            counted = (sum(isinstance(value, float) for value in values), values.count("cut"), values.count("MISSING"))
            if counted != (total["checked"], total["cut"], total["missing"]):
                failures.append(f"{run} {corner} {kind}: the rows do not match the totals")
        for entry in check["pins"]:
            for key, value in entry["slacks"].items():
                if isinstance(value, float) and value < 0.0:
                    failures.append(f"{run} {' '.join(key)}: negative slack at {entry['pin']}")
        if arguments.stage and not all(" SPEF " in part for part in check["parasitics"].split(", ")):
            failures.append(f"{run} was not read with extracted SPEF at both corners")
    figures_stage, figures_parasitics = figures.get(("func", "ss", "database"), ("", ""))
    if figures_stage != stage:
        failures.append(f"the figures were read from {figures_stage or 'no database'}, the checks from {stage}")
    if arguments.stage:
        if stage != arguments.stage:
            failures.append(f"the checks were run on {stage}, not on {arguments.stage}")
        if not figures_parasitics.startswith("SPEF "):
            failures.append("the figures were not read with extracted SPEF")
    if release_verdict != "pass":
        failures.append("core reset release over its limit at ss")
    for check in funcs:
        if release > check["period"]:
            failures.append(f"core reset release over one cycle at {grade(check['period'])}")

    core_worst = {}
    for check in funcs:
        core_removal = [entry for entry in check["pins"] if entry["domain"] == "core_clk"
                        and isinstance(entry["slacks"]["ff", "removal"], float)]
        if not core_removal:
            print(f"recovery_removal_report: no timed removal check in core_clk at ff at {grade(check['period'])}",
                  file=sys.stderr)
            return 1
        core_worst[check["period"]] = min(core_removal, key=lambda entry: entry["slacks"]["ff", "removal"])
    estimates = sum(entry["estimate"] for check in checks.values() for entry in check["pins"])
    grades = [grade(period) for period in periods]

    out = []
    out += ["Recovery and removal report", "===========================", ""]
    if all(" SPEF " in part for part in func["parasitics"].split(", ")):
        parasitics = "the extracted SPEF of each corner (maximum rules at ss, minimum rules at ff)"
    else:
        parasitics = f"these parasitics: {func['parasitics']}"
    out += prose("This page is generated by ``scripts/recovery_removal_report.py`` from the",
                 "outputs of ``flow/recovery_removal.tcl`` and ``flow/figures.tcl``. ``make",
                 "signoff`` writes it with ``make recovery-removal-report`` once the layout is",
                 "built, and ``make recovery-removal-commit`` checks that it names the layout's",
                 f"commit. It describes the layout of commit {arguments.commit}, the last commit that",
                 f"changed an input of the layout, read from the database ``{stage}`` in",
                 f"``{os.environ.get('CHECK_DIR') or 'build/flrx'}`` with {parasitics}.")
    out += prose("Both speed grades share the layout. ``func`` is timed at the ``core_clk``",
                 "period of each grade, " + " and ".join(f"{period:g} ns for {grade(period)}" for period in periods)
                 + ", and ``shift`` serves both.")
    out += prose(f"The netlist of ``{stage}`` has {number(netlist)} asynchronous pins, found by the",
                 f"clear and preset functions of the Liberty cells: {number(func['clear'])} clear pins and",
                 f"{number(func['preset'])} preset pins. The count by pin name (``RESET_B`` and ``SET_B``) gives",
                 f"the same {number(func['by_name'])}. In ``func`` every domain releases its reset through its",
                 "own synchronizer, and the synchronizer flops take the raw reset from the port. In",
                 "``shift`` the synchronizers are bypassed and every pin takes its reset straight",
                 "from the port.")
    out += prose(f"{number(func['spare_flops'])} spare flops are unused, with every input on their cluster's",
                 f"tie net and no load on their output, and their {number(func['spare_pins'])} pins are left out.",
                 "A spare flop that a metal change has connected is counted like any other",
                 "register.")
    if func["tied"]:
        pins = "1 pin is" if len(func["tied"]) == 1 else f"{number(len(func['tied']))} pins are"
        out += prose(f"{pins} tied high by a tie cell, never released and not checked:", ", ".join(f"``{pin}`` (by ``{driver}``)" for pin, driver in sorted(func["tied"].items())) + ".")

    out += ["Totals", "------", ""]
    out += prose("Every pin must have a recovery check and a removal check in both modes at",
                 "both corners, and in ``func`` at each grade. A removal check may be cut only",
                 "by an exception of the constraints that gives its reason. A recovery check",
                 "that ends at a ``set_max_delay`` from a reset port is counted as bounded.")
    rows = []
    for check in checks.values():
        mode, label = ("func", grade(check["period"])) if check["period"] else ("shift", "both")
        for corner in CORNERS:
            for kind in CHECKS:
                total = check["totals"][corner, kind]
                rows.append([mode, label, corner, kind, number(total["pins"]), number(total["checked"]),
                             number(total["bound"]), number(total["cut"]), number(total["missing"])])
    out += table(["mode", "grade", "corner", "check", "pins", "checked", "bounded", "cut", "missing"], rows)
    out += [""]
    if failures:
        out += ["The check fails:", ""] + [f"* {failure}" for failure in failures] + [""]
    else:
        out += prose(f"Every total matches the netlist's {number(netlist)} pins, no pin is missing and",
                     "no slack is negative.")

    out += ["Core reset", "----------", ""]
    margins = " and ".join(f"{period - release:.3f} ns at {grade(period)}" for period in periods)
    out += prose(f"At ss the release of the core reset reaches its last pin {release:.3f} ns after",
                 f"the synchronizer output switches. The limit is one core cycle, so the margin is {margins}.")
    removals = {(entry["slacks"]["ff", "removal"], entry["pin"]) for entry in core_worst.values()}
    if len(removals) == 1:
        slack, pin = removals.pop()
        out += prose(f"At ff the worst removal slack of the ``core_clk`` pins is {slack:.3f} ns in",
                     f"both grades, at ``{pin}``, and that slack is the removal margin.")
    else:
        out += prose("At ff the worst removal slack of the ``core_clk`` pins, which is the removal",
                     "margin, is " + " and ".join(f"{entry['slacks']['ff', 'removal']:.3f} ns at {grade(period)}, at "
                                                   f"``{entry['pin']}``" for period, entry in core_worst.items()) + ".")

    for index, check in enumerate(funcs):
        title = f"Groups in func at {grade(check['period'])}"
        out += [title, "-" * len(title), ""]
        if index == 0:
            out += prose("Pins are grouped by the domain of their register's clock tree and by the net",
                         "at the start of their reset path. Slacks are in ns.")
        else:
            out += prose(f"The groups are those of {grades[0]}, with ``core_clk`` at {check['period']:g} ns.",
                         "Slacks are in ns.")
        out += group_tables(check)
    out += ["Groups in shift", "---------------", ""]
    out += prose("In ``shift`` every domain's tree is driven by ``scan_clk``, and the domain",
                 "names the tree of the pin's register. Slacks are in ns.")
    out += group_tables(checks["shift"])

    out += ["Cut removal checks", "------------------", ""]
    out += prose("The removal checks below are cut by a ``set_false_path -hold`` of the",
                 "constraints, and each reason is the comment above that exception.")
    rows = []
    reasons = {}
    for check in checks.values():
        mode, label = ("func", grade(check["period"])) if check["period"] else ("shift", "both")
        cut_pins = {}
        for entry in check["pins"]:
            if "cut" in (entry["slacks"]["ss", "removal"], entry["slacks"]["ff", "removal"]):
                cut_pins[entry["reset_net"]] = cut_pins.get(entry["reset_net"], 0) + 1
        for name, reason in sorted(check["cuts"].items()):
            label_of_reason = reasons.setdefault(reason, f"[{len(reasons) + 1}]")
            rows.append([mode, label, literal(name), number(cut_pins.get(name, 0)), label_of_reason])
    out += table(["mode", "grade", "from", "pins", "reason"], rows)
    out += [""]
    for reason, label in reasons.items():
        out += [f"{label} {reason}", ""]

    out += ["Estimates and limits", "--------------------", ""]
    if estimates:
        out += prose(f"{number(estimates)} pin rows have a path through an SRAM pin. Their slacks are",
                     "estimates from the typical-only SRAM models and are marked as such above.")
    else:
        out += prose("No reset path of this database passes an SRAM pin, so no figure here rests",
                     "on the typical-only SRAM models.")
    out += prose("Each slack is that of the worst path to the pin at one corner, with the",
                 "early and late derates of 5% of the constraints. Clock paths are propagated",
                 "through the built trees. The report does not time reset assertion, which is",
                 "asynchronous by design, nor the pulse width of a reset.")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    for failure in failures:
        print(f"recovery_removal_report: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
