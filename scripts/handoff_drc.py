# ============================================================================
# handoff_drc.py : flow DRC deck over the whole merged die
# ============================================================================

import argparse
import concurrent.futures
import html
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as tree

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")

# Rules that stock ASAP7 blocks break too and that sign-off leaves out of its
# count (sign-off help, decks, ASAP7). Every other rule is judged here.
STOCK = [
    r"GATE\.ACTIVE\.S\.4", r"GATE\.S\.1", r"LIG\.LISD\.S\.7", r"LIG\.S\.4-5", r"LIG\.SDT\.S\.8",
    r"[NP]SELECT\.W\.1", r"V0\.S\.1", r"V1\.S\.4", r"M1\.S\.(2|4-5|6)",
    r"M[4-7]\.S\.[345]",
    r"M[89]\.(S\.[3678]|W\.[234])", r"V8\.M8\.EN\.1", r"V8\.M9\.EN\.2",
    r"M5\.W\.2",
]
STOCK_RULE = re.compile("^(" + "|".join(STOCK) + ")$")
VIA_ARRAY = re.compile(r"^V(\d)\.M(\d)\.AUX\.2$")


def is_stock(rule):
    via = VIA_ARRAY.match(rule)
    if via:
        return int(via.group(2)) == int(via.group(1)) + 1 and 1 <= int(via.group(1)) <= 7
    return bool(STOCK_RULE.match(rule))


def rule_name(category):
    # A few outputs of the deck join name and text without a comma, so the
    # name comes out doubled ("V4.AUX.1V4.AUX.1 : ...")
    name = category.strip().strip("'").split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


# ============================================================================
# Case layout
# ============================================================================

def write_case(path, gds):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")
    count = 0
    with open(path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if not words:
                continue
            layer, datatype = int(words[0]), int(words[1])
            box = db.DBox(*(float(value) for value in words[2:6]))
            top.shapes(layout.layer(layer, datatype)).insert(box)
            count += 1
    if not count:
        sys.exit(f"FAIL drc-full: case {path} holds no shapes")
    layout.write(gds)


# ============================================================================
# Deck and windows
# ============================================================================

# The deck runs the whole die in deep mode on 8 threads. On the top, with
# about 850,000 instances (most of them fill), that took 18 minutes for the
# fin rules alone, and tiles of 40 um in one session were no faster. The die
# is therefore cut into windows, each checked flat in a session of its own on
# one thread, several sessions at a time. Every rule line is the deck's own.
ENGINE = {"deep": "", "threads(8)": "threads(1)"}


def write_deck(path):
    with open(DECK) as source:
        macro = source.read()
    match = re.search(r"<text>(.*)</text>", macro, re.S)
    if not match:
        sys.exit(f"FAIL drc-full: no script in {DECK}")
    lines = html.unescape(match.group(1)).split("\n")
    for setting, replacement in ENGINE.items():
        found = [index for index, line in enumerate(lines) if line.strip() == setting]
        if len(found) != 1:
            sys.exit(f"FAIL drc-full: the deck holds {len(found)} lines '{setting}'; its engine settings changed")
        lines[found[0]] = replacement
    with open(path, "w") as target:
        target.write("\n".join(lines))


def read_boxes(path):
    boxes = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words:
                boxes.append(tuple(float(value) for value in words[:4]))
    if not boxes:
        sys.exit(f"FAIL drc-full: {path} lists no box")
    return boxes


def touches(core, boxes):
    return any(box[0] < core[2] and box[2] > core[0] and box[1] < core[3] and box[3] > core[1] for box in boxes)


def cut_windows(gds, work, size, halo, boxes=None):
    """Window layouts with a halo, and the core of each, in um."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL drc-full: {gds} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    columns = max(1, round(die.width() / size))
    rows = max(1, round(die.height() / size))
    width, height = die.width() / columns, die.height() / rows
    windows = []
    skipped = []
    for row in range(rows):
        for column in range(columns):
            core = db.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            if boxes and not touches((core.left, core.bottom, core.right, core.top), boxes):
                skipped.append((core.left, core.bottom, core.right, core.top))
                continue
            clip = core.enlarged(halo, halo) & die
            index = layout.clip(top.cell_index(), clip)
            name = f"{top.name}_window{len(windows)}"
            layout.cell(index).name = name
            options = db.SaveLayoutOptions()
            options.add_cell(index)
            path = os.path.join(work, f"{name}.gds")
            layout.write(path, options)
            windows.append({"gds": path, "core": (core.left, core.bottom, core.right, core.top)})
    with open(os.path.join(work, "windows.txt"), "w") as listing:
        listing.write(f"{top.name} {die.left} {die.bottom} {die.right} {die.top}\n")
        for window in windows:
            listing.write(f"{window['gds']} {' '.join(str(value) for value in window['core'])}\n")
    with open(os.path.join(work, "skipped.txt"), "w") as listing:
        for core in skipped:
            listing.write(f"{' '.join(str(value) for value in core)}\n")
    return top.name, (die.left, die.bottom, die.right, die.top), windows


def listed_windows(work):
    """The windows of an earlier run, whose finished reports are read again."""
    with open(os.path.join(work, "windows.txt")) as listing:
        head = listing.readline().split()
        windows = []
        for line in listing:
            words = line.split()
            windows.append({"gds": words[0], "core": tuple(float(value) for value in words[1:5])})
    return head[0], tuple(float(value) for value in head[1:5]), windows


def finished(gds):
    log = gds[:-4] + ".log"
    if not os.path.isfile(gds[:-4] + ".lyrdb") or not os.path.isfile(log):
        return False
    with open(log) as text:
        return "Total elapsed" in text.read()


def check_window(deck, gds, core, threads, reuse=False):
    report = gds[:-4] + ".lyrdb"
    log = gds[:-4] + ".log"
    if reuse and finished(gds):
        return read_window(report, core)
    if os.path.exists(report):
        os.remove(report)
    command = ["taskset", "-c", cores(threads), "klayout", "-b", "-r", deck,
               "-rd", f"in_gds={os.path.abspath(gds)}", "-rd", f"report_file={os.path.abspath(report)}"]
    with open(log + ".cmd", "w") as record:
        record.write(" ".join(command) + "\n")
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return f"the deck stopped with status {status} on {gds}, see {log}", None
    if not os.path.isfile(report):
        return f"the deck wrote no report for {gds}", None
    return read_window(report, core)


def read_window(report, core):
    try:
        rules, markers = read_markers(report)
    except tree.ParseError as error:
        return f"report {report} unreadable: {error}", None
    kept = {}
    for rule, boxes in markers.items():
        for box in boxes:
            if box is None or inside(box, core):
                kept.setdefault(rule, []).append(box)
    return None, (rules, kept)


def cores(threads):
    allowed = sorted(os.sched_getaffinity(0))
    return ",".join(str(core) for core in allowed[-threads:])


def inside(box, core):
    """A marker counts in the window that holds its centre, once."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return core[0] <= x < core[2] and core[1] <= y < core[3]


# ============================================================================
# Markers
# ============================================================================

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def read_markers(report):
    rules = set()
    markers = {}
    # One output of the deck has a blank name, so its rule is read from the
    # description
    named = {}
    for event, element in tree.iterparse(report, events=("end",)):
        if element.tag == "category" and element.find("name") is not None:
            name = element.findtext("name")
            rule = rule_name(name) or rule_name(element.findtext("description") or "")
            named[name.strip("'")] = rule
            rules.add(rule)
        elif element.tag == "item":
            category = (element.findtext("category") or "").strip("'")
            rule = named.get(category) or rule_name(category)
            value = element.findtext("values/value") or ""
            numbers = [float(number) for number in NUMBER.findall(value.split(":", 1)[-1])]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys)) if xs and ys else None
            markers.setdefault(rule, []).append(box)
            element.clear()
    return rules, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="merged layout of the top")
    parser.add_argument("--case", help="box list drawn into a layout of its own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", type=float, default=40.0, help="window edge in um")
    parser.add_argument("--halo", type=float, default=2.0, help="layout around each window in um")
    parser.add_argument("--commit", default="")
    parser.add_argument("--reuse", action="store_true", help="read the finished windows of the last run again")
    parser.add_argument("--only", help="file of boxes in um: only the windows that touch one are checked")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    gds = arguments.gds
    if arguments.case:
        gds = os.path.join(arguments.work, "case.gds")
        write_case(arguments.case, gds)
    if not gds or not os.path.isfile(gds):
        sys.exit(f"FAIL drc-full: no layout {gds}")
    if not os.path.isfile(DECK):
        sys.exit(f"FAIL drc-full: no deck {DECK}")

    start = time.time()
    deck = os.path.join(arguments.work, "deck.drc")
    write_deck(deck)
    windows_folder = os.path.join(arguments.work, "windows")
    os.makedirs(windows_folder, exist_ok=True)
    if arguments.reuse:
        top, die, windows = listed_windows(windows_folder)
    else:
        boxes = read_boxes(arguments.only) if arguments.only else None
        top, die, windows = cut_windows(gds, windows_folder, arguments.window, arguments.halo, boxes)

    rules = set()
    markers = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(check_window, deck, window["gds"], window["core"], arguments.threads,
                            arguments.reuse)
                for window in windows]
        for job in jobs:
            error, result = job.result()
            if error:
                failures.append(error)
                continue
            window_rules, kept = result
            rules |= window_rules
            for rule, boxes in kept.items():
                markers.setdefault(rule, []).extend(boxes)
    seconds = time.time() - start
    if failures:
        for error in failures[:5]:
            print(f"FAIL drc-full: {error}")
        sys.exit(f"FAIL drc-full: {len(failures)} of {len(windows)} windows not checked")

    # The deck must have run every stock rule, or its count means nothing
    stock_rules = {rule for rule in rules if is_stock(rule)}
    if len(rules) < 200 or len(stock_rules) < 20:
        sys.exit(f"FAIL drc-full: the reports hold {len(rules)} rules, {len(stock_rules)} of them stock")
    unknown = sorted(set(markers) - rules)
    if unknown:
        sys.exit(f"FAIL drc-full: markers under rules the deck did not declare: {' '.join(unknown)}")

    judged = {rule: boxes for rule, boxes in markers.items() if not is_stock(rule)}
    stock = {rule: boxes for rule, boxes in markers.items() if is_stock(rule)}
    judged_count = sum(len(boxes) for boxes in judged.values())
    stock_count = sum(len(boxes) for boxes in stock.values())

    with open(os.path.join(arguments.work, "violations.txt"), "w") as places:
        for rule in sorted(judged):
            for box in judged[rule]:
                places.write(f"{rule} {' '.join(f'{value:.4f}' for value in box) if box else '-'}\n")

    with open(os.path.join(arguments.work, "summary.txt"), "w") as figures:
        figures.write(f"layout          {os.path.abspath(gds)}\n")
        figures.write(f"top             {top}\n")
        figures.write(f"die_um          {' '.join(f'{value:.3f}' for value in die)}\n")
        figures.write(f"commit          {arguments.commit or '-'}\n")
        figures.write(f"deck            {DECK}\n")
        figures.write(f"windows         {len(windows)} of about {arguments.window:g} um, halo {arguments.halo:g} um\n")
        if arguments.only:
            figures.write(f"only            windows touching the boxes of {arguments.only}; the rest are listed in "
                          f"windows/skipped.txt and were not checked\n")
        figures.write(f"threads         {arguments.threads}\n")
        figures.write(f"seconds         {seconds:.0f}\n")
        figures.write(f"rules           {len(rules)}\n")
        figures.write(f"judged_markers  {judged_count}\n")
        figures.write(f"stock_markers   {stock_count}\n")
        for rule in sorted(markers):
            kind = "stock" if rule in stock else "judged"
            figures.write(f"rule {rule:24s} {kind:7s} {len(markers[rule])}\n")

    for rule in sorted(judged):
        print(f"rule {rule}: {len(judged[rule])} markers")
    for rule in sorted(stock):
        print(f"stock rule {rule}: {len(stock[rule])} markers, not judged")
    verdict = "PASS" if judged_count == 0 else "FAIL"
    print(f"{verdict} drc-full: {judged_count} markers in {len(judged)} judged rules, "
          f"{stock_count} in {len(stock)} stock rules; {len(rules)} rules ran on {len(windows)} windows "
          f"in {seconds:.0f} s")
    sys.exit(0 if judged_count == 0 else 1)


if __name__ == "__main__":
    main()
