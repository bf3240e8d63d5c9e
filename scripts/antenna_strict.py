#!/usr/bin/env python3
# ==============================================================
# antenna_strict.py   strict antenna deck and its verdict
# ==============================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECKS = "libs.tech/klayout/tech/drc/rule_decks"
BRACKETS = (25, 50, 75, 90, 100, 110)
BRACKET_STEP = "TopMetal2"
PASS_PERCENT = 90
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")


def bracket_name(percent):
    return f"Bracket_Ant.b_{BRACKET_STEP}_{percent:03d}pct"


def kit_categories():
    names = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
    names += [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
    names += [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
    return names


# --------------------------------------------------------------
# Deck generation
# --------------------------------------------------------------

# Each edit must match exactly once, so that a changed kit deck stops
# the generator instead of giving a deck that is quietly the stock one.
def expect_once(text, snippet, what):
    count = text.count(snippet)
    if count != 1:
        sys.exit(f"FAIL antenna deck: {what} found {count} times in the kit deck")


def replace_once(text, old, new, what):
    expect_once(text, old, what)
    return text.replace(old, new)


BRACKET_BLOCK = """\
# Ant.b brackets after {step}
# Every bracket holds the nets at or above its share of the limit, so
# the worst ratio is known even where no net breaks Ant.b.
[{percents}].each do |percent|
  bound = ant_b_ratio * percent / 100.0
  name = format('Bracket_Ant.b_{step}_%03dpct', percent)
  bracket = ar_all_layers.selected_if("(value('has_diode') == 0 && value('{ratio}') >= #{{bound}})")
  bracket.output(name, "Ant.b_{step} bracket: ratio at or above #{{bound}} (#{{percent}}% of #{{ant_b_ratio}})")
  bracket.forget
end

"""


def generate(arguments):
    kit_deck = os.path.join(arguments.pdk_root, "ihp-sg13g2", KIT_DECKS, "antenna.drc")
    rule_dir = os.path.dirname(kit_deck)
    try:
        with open(kit_deck) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"FAIL antenna deck: {error}")

    # Diode area no longer sets the flag, so Ant.b judges every net.
    text = replace_once(text, "area(d) > 0.16 ? 1 : 0", "0", "diode flag")

    # A layer's ratio is 0 only where a diode joins the net at that layer.
    text = replace_once(text, "{ var => eval(layer.to_s) }",
                        "{ 'd' => diode, var => eval(layer.to_s) }", "layer ratio inputs")
    text = replace_once(text, "\"put('#{ratio_name}', area(#{var}) / area)\"",
                        "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", "layer ratio")

    # The deck runs from the build folder but reads the kit's rule values.
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{rule_dir}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL antenna deck: script_dir found {count} times in the kit deck")

    expect_once(text, "ratio: \"sum_m1_tm2\"", "TopMetal2 step")
    block = BRACKET_BLOCK.format(step=BRACKET_STEP, ratio="sum_m1_tm2",
                                 percents=", ".join(str(percent) for percent in BRACKETS))
    anchor = "logger.info('Executing rules Ant.d and Ant.f')\n"
    text = replace_once(text, anchor, block + anchor, "Ant.d section")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"antenna deck {arguments.out} from {kit_deck}")


# --------------------------------------------------------------
# Report summary
# --------------------------------------------------------------

RATIO = re.compile(r"^\[#sum_m1_tm2\] float: ([-+0-9.eE]+)$")
LIMIT = re.compile(r"= ([0-9]+(?:\.[0-9]+)?)\.?$")


# Bracket markers carry the net's properties, so the highest ratio among
# them is read as well as the counts.
def read_markers(report_path):
    root = ElementTree.parse(report_path).getroot()
    if root.tag != "report-database":
        raise ValueError("not a report database")
    counts = {}
    limit = None
    for category in root.iter("category"):
        name = (category.findtext("name") or "").strip().strip("'")
        if name:
            counts[name] = 0
        if name == f"Ant.b_{BRACKET_STEP}":
            match = LIMIT.search(category.findtext("description") or "")
            limit = float(match.group(1)) if match else None
    worst = None
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in counts:
            raise ValueError(f"item in unknown category {name!r}")
        counts[name] += 1
        if name.startswith("Bracket_"):
            for value in item.iter("value"):
                match = RATIO.match((value.text or "").strip())
                if match:
                    ratio = float(match.group(1))
                    worst = ratio if worst is None else max(worst, ratio)
    return counts, worst, limit


def read_run(run_path):
    fields = {}
    with open(run_path) as stream:
        for word in stream.read().split():
            key, _, value = word.partition("=")
            fields[key] = value
    return int(fields["status"]), int(fields["seconds"])


def log_errors(log_path):
    with open(log_path, errors="replace") as stream:
        return [line.rstrip() for line in stream if re.search(r"\bERROR\b", line)]


def summarize_level(level, report_path):
    stem = os.path.splitext(report_path)[0]
    problems = []
    print(f"{level}: {report_path}")

    try:
        status, seconds = read_run(stem + ".run")
        print(f"  run time {seconds / 60:.1f} min, klayout exit status {status}")
        if status != 0:
            problems.append(f"klayout exit status {status}")
    except (OSError, KeyError, ValueError) as error:
        problems.append(f"no run record {stem}.run ({error})")

    try:
        errors = log_errors(stem + ".log")
        if errors:
            problems.append(f"klayout error in {stem}.log: {errors[0]}")
    except OSError as error:
        problems.append(f"no log {stem}.log ({error})")

    try:
        counts, worst, limit = read_markers(report_path)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        problems.append(f"unreadable report ({error})")
        counts = None

    if counts is not None:
        missing = [name for name in kit_categories() + [bracket_name(p) for p in BRACKETS] if name not in counts]
        if missing:
            problems.append(f"categories missing from the report: {' '.join(missing)}")

        print(f"  {'category':<22} {'markers':>7}")
        for name in kit_categories():
            if name in counts:
                print(f"  {name:<22} {counts[name]:>7}")

        if limit is None:
            problems.append(f"no Ant.b limit in the description of Ant.b_{BRACKET_STEP}")
            limit = float("nan")
        reached = [percent for percent in BRACKETS if counts.get(bracket_name(percent), 0) > 0]
        if reached:
            top = max(reached)
            following = [percent for percent in BRACKETS if percent > top]
            lower = f"from {top}% ({limit * top / 100:g})"
            upper = f"to below {following[0]}% ({limit * following[0] / 100:g})" if following else "and above"
            print(f"  worst Ant.b ratio at {BRACKET_STEP}: {lower} {upper}, "
                  f"{counts[bracket_name(top)]} markers in that bracket")
            if worst is not None:
                print(f"  highest ratio in the brackets: {worst:g}")
        elif not missing:
            print(f"  worst Ant.b ratio at {BRACKET_STEP}: below {BRACKETS[0]}% ({limit * BRACKETS[0] / 100:g})")

        over = counts.get(bracket_name(PASS_PERCENT), 0)
        if over:
            problems.append(f"{over} markers at or above {PASS_PERCENT}% of the Ant.b limit "
                            f"({limit * PASS_PERCENT / 100:g})")
        for name in kit_categories():
            if counts.get(name, 0) and not name.startswith("Ant.b_"):
                problems.append(f"{counts[name]} markers on {name}")

    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} antenna strict {level}")
    return not problems


def summary(arguments):
    passed = True
    for entry in arguments.level:
        level, _, report_path = entry.partition("=")
        if not report_path:
            sys.exit(f"FAIL antenna strict: level {entry!r} needs NAME=REPORT")
        passed = summarize_level(level, report_path) and passed
    sys.exit(0 if passed else 1)


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck")
    deck.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    deck.add_argument("--out", required=True)

    report = commands.add_parser("summary")
    report.add_argument("--level", action="append", required=True, metavar="NAME=REPORT")

    arguments = parser.parse_args()
    if arguments.command == "deck":
        if not arguments.pdk_root:
            sys.exit("FAIL antenna deck: PDK_ROOT is not set")
        generate(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
