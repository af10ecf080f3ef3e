#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# ---------------------------------------------------------------- targets
# The die fixed at RTL freeze, the starting utilization, its tolerance and
# the regfile arrangement come from the floorplan targets (--targets).
TARGETS          = ["OUTLINE_DIE", "UTILIZATION_PCT", "UTILIZATION_TOL", "REGFILE_PLACEMENT"]
OUTLINE_RATIO    = 1.2
# The core is cut to whole rows (0.27 um) and sites (0.054 um).
OUTLINE_TOL      = 0.005
HALO_UM          = 1.0
PIN_CHANNEL_UM   = 14.0
BANK_CHANNEL_UM  = 18.0
MOUTH_CLEARANCE_UM = 10.0
SCAN_CHAINS      = 16
TOP_SIGNAL_LAYER = 7
POWER_LAYERS     = {"M8", "M9"}
EDGE_TOL_UM      = 1.0
EPS              = 1e-3
# A band may run over its nominal height by this much: each macro is moved
# less than one M4 pitch (0.048 um) off its edge so that its pins lie on
# tracks, and stacked memories keep 0.192 um apart.
BAND_SLACK       = 0.25

BANK_MASTER = "fakeram_256x128"

# Macro roles of the floorplan section of the specification: instance
# pattern, master, orientation (FN puts the pins east, N west) and band.
MACRO_PLAN = [
    (r"^u_intake\.",                     "fakeram7_64x256",    "FN", "north"),
    (r"^u_buffer\.g_bank\[[0246]\]",     BANK_MASTER,          "FN", None),
    (r"^u_buffer\.g_bank\[[1357]\]",     BANK_MASTER,          "N",  None),
    (r"^u_merger\..*partner",            "fakeram_256x64",     "FN", "south"),
    (r"^u_merger\.(?!.*partner)",        "fakeram_256x64",     "N",  "south"),
    (r"^u_sequencer\..*ctx0",            "fakeram_256x64",     "FN", "north"),
    (r"^u_sequencer\..*ctx1",            "fakeram_256x64",     "FN", "south"),
    (r"^u_[tr]xc0\.",                    "fakeregfile_128x64", "N",  "centre_upper"),
    (r"^u_[tr]xc1\.",                    "fakeregfile_128x64", "N",  "centre_lower"),
]

# The compact outline's row of regfiles at the east end of the centre
# band: each port's receive store flipped with pins east, facing its
# transmit store's pins west across the port's channel.
REGFILE_PLAN = {
    "halves": MACRO_PLAN[-2:],
    "row": [
        (r"^u_txc[01]\.", "fakeregfile_128x64", "N",  "centre"),
        (r"^u_rxc[01]\.", "fakeregfile_128x64", "FN", "centre"),
    ],
}

# The two ends that a stretch of each edge runs between
EDGE_ENDS = {
    "west":  ("north", "south"),
    "east":  ("north", "south"),
    "south": ("west",  "east"),
    "north": ("west",  "east"),
}

SETTINGS = ["DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER", "MACRO_PLACE_HALO",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]


class Verdict:
    def __init__(self):
        self.failures = 0

    def passed(self, item, text):
        print(f"PASS  {item:12s} {text}")

    def failed(self, item, text, examples=()):
        self.failures += 1
        print(f"FAIL  {item:12s} {text}")
        for example in list(examples)[:10]:
            print(f"        {example}")

    def note(self, item, text):
        print(f"NOTE  {item:12s} {text}")


# ---------------------------------------------------------------- settings
def read_settings(path, design_config):
    show = "ci-show-settings: ; @:" + "".join(f" $(info {name}=$({name}))" for name in SETTINGS)
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", str(path), f"DESIGN_CONFIG={design_config}",
         "--eval", show, "ci-show-settings"],
        capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"floorplan: the settings in {path} could not be read:\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


# ---------------------------------------------------------------- LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "xs": []}
            elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                masters[name]["pins"][pin]["xs"] += [float(words[1]), float(words[3])]
    return masters


def pin_side_in_frame(master):
    """Side of a macro's signal pins before orientation: west or east."""
    width = master["size"][0]
    xs = [x for pin in master["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK") for x in pin["xs"]]
    if not xs:
        return None
    if max(xs) <= width / 2:
        return "west"
    if min(xs) >= width / 2:
        return "east"
    return "both"


def oriented_side(side, orient):
    if side not in ("west", "east"):
        return side
    if orient in ("N", "FS"):
        return side
    if orient in ("FN", "S"):
        return "east" if side == "west" else "west"
    return "rotated"


# ---------------------------------------------------------------- DEF
class Def:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            self.rows.append(tuple(int(value) for value in match.groups()[1:]))
        self.components = self.statements(text, "COMPONENTS")
        self.pins = self.statements(text, "PINS")
        self.special_nets = self.statements(text, "SPECIALNETS")
        self.nets = self.statements(text, "NETS")

    @staticmethod
    def statements(text, section):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    def placed_components(self):
        for statement in self.components:
            words = statement.split()
            name = words[1].replace("\\", "")
            master = words[2]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|LOCKED|UNPLACED)", statement)
            if place:
                x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
                yield name, master, status.group(1), x, y, place.group(3)
            else:
                yield name, master, status.group(1) if status else "UNPLACED", None, None, None

    def core_from_rows(self, masters_site_height=0.27):
        if not self.rows:
            return None
        xs, ys, xe, ye = [], [], [], []
        for x, y, count_x, count_y, step_x, step_y in self.rows:
            xs.append(x)
            ys.append(y)
            xe.append(x + count_x * step_x)
            ye.append(y + max(count_y, 1) * masters_site_height * self.units)
        return (min(xs) / self.units, min(ys) / self.units, max(xe) / self.units, max(ye) / self.units)


def box_of(masters, master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPS and min(a[3], b[3]) - max(a[1], b[1]) > EPS


# ---------------------------------------------------------------- checks
def check_outline(verdict, settings, placed, targets):
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(die) != 4 or len(core) != 4:
        verdict.failed("outline", "DIE_AREA and CORE_AREA must each give four figures in the settings")
        return None
    frozen = targets["OUTLINE_DIE"]
    if any(abs(a - b) > EPS for a, b in zip(die, frozen)):
        verdict.failed("outline", f"DIE_AREA {tuple(die)} differs from the outline fixed at RTL freeze {frozen}")
    else:
        verdict.passed("outline", f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, the outline fixed at RTL freeze")
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = height / width
    if abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOL and height > width:
        verdict.passed("outline", f"core {width:.3f} x {height:.3f} um, height to width {ratio:.4f} "
                       f"({OUTLINE_RATIO} +- {OUTLINE_TOL}), west and east the long edges")
    else:
        verdict.failed("outline", f"core {width:.3f} x {height:.3f} um gives height to width {ratio:.4f}, "
                       f"the target is {OUTLINE_RATIO} +- {OUTLINE_TOL} with west and east the long edges")

    if any(abs(a - b) > EPS for a, b in zip(die, placed.die)):
        verdict.failed("outline", f"the placed die {placed.die} differs from DIE_AREA {tuple(die)}")
    rows = placed.core_from_rows()
    if rows is None or any(abs(a - b) > 0.27 + EPS for a, b in zip(core, rows)):
        verdict.failed("outline", f"the placed rows span {rows}, CORE_AREA is {tuple(core)}")
    return tuple(core)


def read_targets(path):
    targets = {}
    for line in Path(path).read_text().splitlines():
        name, equals, value = line.partition("=")
        if equals and name.strip() in TARGETS:
            targets[name.strip()] = value.split("#")[0].strip()
    missing = [name for name in TARGETS if not targets.get(name)]
    if missing:
        raise SystemExit(f"floorplan: {path} gives no {', '.join(missing)}")
    if targets["REGFILE_PLACEMENT"] not in REGFILE_PLAN:
        raise SystemExit(f"floorplan: {path}: REGFILE_PLACEMENT is {targets['REGFILE_PLACEMENT']}, "
                         f"not one of {', '.join(REGFILE_PLAN)}")
    try:
        targets["UTILIZATION_PCT"] = float(targets["UTILIZATION_PCT"])
        targets["UTILIZATION_TOL"] = float(targets["UTILIZATION_TOL"])
        targets["OUTLINE_DIE"] = tuple(float(value) for value in targets["OUTLINE_DIE"].split())
    except ValueError:
        raise SystemExit(f"floorplan: {path}: the outline, utilization target and tolerance must be numbers")
    if len(targets["OUTLINE_DIE"]) != 4:
        raise SystemExit(f"floorplan: {path}: OUTLINE_DIE must give four figures")
    return targets


def check_utilization(verdict, masters, core, floorplan, placed, targets):
    def areas(design):
        cells = macros = 0.0
        for name, master, status, x, y, orient in design.placed_components():
            width, height = masters[master]["size"]
            if masters[master]["class"] == "BLOCK":
                macros += width * height
            else:
                cells += width * height
        return cells, macros

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros = areas(floorplan)
    utilization = 100.0 * (cells + macros) / core_area
    target, tolerance = targets["UTILIZATION_PCT"], targets["UTILIZATION_TOL"]
    text = (f"{utilization:.2f}% at the floorplan: {cells:.0f} um2 of cells and taps, {macros:.0f} um2 of macros "
            f"over {core_area:.0f} um2 (target {target:g} +- {tolerance:g})")
    if abs(utilization - target) <= tolerance:
        verdict.passed("utilization", text)
    else:
        verdict.failed("utilization", text)
    placed_cells, placed_macros = areas(placed)
    verdict.note("utilization", f"{100.0 * (placed_cells + placed_macros) / core_area:.2f}% after placement "
                 f"and its repairs ({placed_cells:.0f} um2 of cells and taps)")


def check_macros(verdict, masters, core, placed, targets):
    macros = []
    for name, master, status, x, y, orient in placed.placed_components():
        if masters[master]["class"] == "BLOCK":
            macros.append({"name": name, "master": master, "orient": orient,
                           "box": box_of(masters, master, x, y, orient),
                           "side": oriented_side(pin_side_in_frame(masters[master]), orient)})

    # orientation and band
    band_height = masters[BANK_MASTER]["size"][1]
    middle = (core[1] + core[3]) / 2
    plan = MACRO_PLAN[:-2] + REGFILE_PLAN[targets["REGFILE_PLACEMENT"]]
    north_bottom = core[3] - band_height
    south_top = core[1] + band_height
    faults = []
    planned = 0
    for macro in macros:
        roles = [role for role in plan if re.search(role[0], macro["name"]) and role[1] == macro["master"]]
        if len(roles) != 1:
            faults.append(f"{macro['name']} ({macro['master']}) has no single place in the plan")
            continue
        planned += 1
        pattern, master, orient, band = roles[0]
        if band is None:
            bank = int(re.search(r"g_bank\[(\d+)\]", macro["name"]).group(1))
            band = "north" if bank < 4 else "south"
        expected_side = oriented_side("west", orient)
        if macro["orient"] != orient or macro["side"] != expected_side:
            faults.append(f"{macro['name']}: orientation {macro['orient']} puts its pins {macro['side']}, "
                          f"the plan has {orient} with pins {expected_side}")
        x0, y0, x1, y1 = macro["box"]
        inside = {
            "north":        y0 >= core[3] - band_height - BAND_SLACK and y1 <= core[3] + EPS,
            "south":        y0 >= core[1] - EPS and y1 <= core[1] + band_height + BAND_SLACK,
            "centre_upper": y0 >= middle - EPS and y1 <= core[3] - band_height + EPS,
            "centre_lower": y0 >= core[1] + band_height - EPS and y1 <= middle + EPS,
            "centre":       y0 >= south_top - EPS and y1 <= north_bottom + EPS,
        }[band]
        if not inside:
            faults.append(f"{macro['name']} at y {y0:.3f} to {y1:.3f} is outside the {band.replace('_', ' ')} band")
    # The row's order west to east: port 1's receive and transmit stores,
    # then port 0's.
    if targets["REGFILE_PLACEMENT"] == "row":
        order = [r"^u_rxc1\.", r"^u_txc1\.", r"^u_rxc0\.", r"^u_txc0\."]
        found = [[macro for macro in macros if re.search(pattern, macro["name"])
                  and macro["master"] == "fakeregfile_128x64"] for pattern in order]
        if any(len(stores) != 1 for stores in found):
            faults.append("the row needs exactly one regfile of each of u_rxc1, u_txc1, u_rxc0 and u_txc0")
        else:
            lefts = [stores[0]["box"][0] for stores in found]
            if lefts != sorted(lefts):
                faults.append("the regfile row is not ordered rxc1, txc1, rxc0, txc0 west to east: "
                              + ", ".join(f"{stores[0]['name']} at x {left:.3f}" for stores, left in zip(found, lefts)))
    if faults:
        verdict.failed("orientation", f"{len(faults)} macros differ from the floorplan plan", faults)
    else:
        verdict.passed("orientation", f"{planned} macros in their bands, FN with pins east and N with pins west as planned")

    # Bank channel mouths: the read data of a bank pair leaves its channel
    # into the centre band, so no centre-band macro may stand within
    # MOUTH_CLEARANCE_UM of a band edge across a channel's width.
    faults = []
    channels = []
    for band in ("north", "south"):
        banks = sorted((macro["box"] for macro in macros if macro["master"] == BANK_MASTER
                        and (macro["box"][1] > middle) == (band == "north")), key=lambda box: box[0])
        for west, east in zip(banks, banks[1:]):
            if east[0] - west[2] > PIN_CHANNEL_UM - EPS:
                channels.append((band, west[2], east[0], west[1] if band == "north" else west[3]))
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        if y0 < south_top - EPS or y1 > north_bottom + EPS:
            continue
        for band, west, east, edge in channels:
            clearance = edge - y1 if band == "north" else y0 - edge
            if min(x1, east) - max(x0, west) > EPS and clearance < MOUTH_CLEARANCE_UM - EPS:
                faults.append(f"{macro['name']} stands {clearance:.3f} um from the mouth of the {band} bank channel "
                              f"at x {west:.3f} to {east:.3f}")
    if faults:
        verdict.failed("mouths", f"{len(faults)} macros crowd a bank channel mouth", faults)
    else:
        verdict.passed("mouths", f"no centre-band macro within {MOUTH_CLEARANCE_UM:g} um of the {len(channels)} bank "
                       f"channel mouths")

    # pin channels
    faults = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        if macro["side"] not in ("west", "east"):
            faults.append(f"{macro['name']}: pins face {macro['side']}")
            continue
        facing = None
        gap = (x0 - core[0]) if macro["side"] == "west" else (core[2] - x1)
        for other in macros:
            if other is macro:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            if min(y1, oy1) - max(y0, oy0) <= EPS:
                continue
            distance = (x0 - ox1) if macro["side"] == "west" else (ox0 - x1)
            if -EPS <= distance < gap:
                gap = distance
                facing = other
        both_banks = facing is not None and macro["master"] == BANK_MASTER and facing["master"] == BANK_MASTER
        needed = BANK_CHANNEL_UM if both_banks else PIN_CHANNEL_UM
        if gap < needed - EPS:
            towards = facing["name"] if facing else f"the {macro['side']} core edge"
            faults.append(f"{macro['name']}: pins face {towards} across {gap:.3f} um, at least {needed:.0f} um needed")
    if faults:
        verdict.failed("channels", f"{len(faults)} pin channels too narrow", faults)
    else:
        verdict.passed("channels", f"every macro's pin edge faces at least {PIN_CHANNEL_UM:.0f} um, "
                       f"{BANK_CHANNEL_UM:.0f} um between banks")

    return macros


def check_halos(verdict, settings, masters, macros, placed):
    faults = []
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    if [float(value) for value in halo] != [HALO_UM, HALO_UM]:
        faults.append(f"MACRO_PLACE_HALO is '{' '.join(halo)}', the plan has {HALO_UM:g} um on each side")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if settings.get(name, "") == "" or float(settings[name]) != HALO_UM:
            faults.append(f"{name} is '{settings.get(name, '')}', the plan has {HALO_UM:g} um")

    halos = [(macro["name"], (macro["box"][0] - HALO_UM, macro["box"][1] - HALO_UM,
                              macro["box"][2] + HALO_UM, macro["box"][3] + HALO_UM)) for macro in macros]
    intruders = 0
    for name, master, status, x, y, orient in placed.placed_components():
        if masters[master]["class"] == "BLOCK" or x is None:
            continue
        box = box_of(masters, master, x, y, orient)
        for macro_name, halo_box in halos:
            if overlap(box, halo_box):
                intruders += 1
                if intruders <= 10:
                    faults.append(f"{name} ({master}) lies in the halo of {macro_name}")
    if intruders > 10:
        faults.append(f"and {intruders - 10} more cells in halos")
    if faults:
        verdict.failed("halos", "macro keep-outs broken", faults)
    else:
        verdict.passed("halos", f"{HALO_UM:g} um halo round every macro in the settings, and no cell inside one")


# ---------------------------------------------------------------- pin order
def read_pin_order(path):
    """Stretches of the pin order file, each with its groups written out bit by bit."""
    stretches = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "stretch" and len(words) == 6:
            name, edge, layer, start, end = words[1:]
            if edge not in EDGE_ENDS or sorted((start, end)) != sorted(EDGE_ENDS[edge]):
                raise SystemExit(f"floorplan: {path}:{number}: stretch {name} must run along a die edge "
                                 f"between its two ends, such as west from north to south")
            stretches.append({"name": name, "edge": edge, "layer": layer, "from": start, "to": end, "groups": []})
        elif words[0] == "group" and len(words) >= 3 and stretches:
            pins = []
            for word in words[2:]:
                bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
                if bus:
                    first, last = int(bus.group(2)), int(bus.group(3))
                    step = 1 if last >= first else -1
                    pins += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
                else:
                    pins.append(word)
            stretches[-1]["groups"].append((words[1], pins))
        else:
            raise SystemExit(f"floorplan: {path}:{number}: cannot read '{line.strip()}'")
    return stretches


def placed_pins(placed):
    """Signal pins of a DEF by name: edge, layer, x and y in um, or a reason why none."""
    x0, y0, x1, y1 = placed.die
    pins = {}
    for statement in placed.pins:
        name = statement.split()[1].replace("\\", "")
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        if not place:
            pins[name] = "is not placed"
            continue
        x, y = int(place.group(1)) / placed.units, int(place.group(2)) / placed.units
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_TOL_UM:
            pins[name] = f"at ({x:.3f}, {y:.3f}) is on no edge"
            continue
        pins[name] = (side, layer.group(1) if layer else "", x, y)
    return pins


def along(stretch, pin):
    """Distance of a placed pin from the first end of its stretch, in um."""
    side, layer, x, y = pin
    coordinate = y if stretch["edge"] in ("west", "east") else x
    return coordinate if stretch["from"] in ("south", "west") else -coordinate


def check_pins(verdict, placed, stretches, order_path):
    faults = []
    pins = placed_pins(placed)
    for name, pin in pins.items():
        if isinstance(pin, str):
            faults.append(f"{name} {pin}")

    planned = {}
    for stretch in stretches:
        if layer_index(stretch["layer"]) > TOP_SIGNAL_LAYER:
            faults.append(f"stretch {stretch['name']} is on {stretch['layer']}, above the signal layers")
        for group, names in stretch["groups"]:
            for name in names:
                if name in planned:
                    faults.append(f"{name} is listed twice in {order_path}")
                planned[name] = stretch
    faults += [f"{name} is a port of the layout and not in {order_path}" for name in sorted(set(pins) - set(planned))]
    faults += [f"{name} of {order_path} is not a port of the layout" for name in sorted(set(planned) - set(pins))]

    # edge and layer of each pin
    counted = {side: 0 for side in EDGE_ENDS}
    for name, pin in pins.items():
        if isinstance(pin, str) or name not in planned:
            continue
        side, layer, x, y = pin
        stretch = planned[name]
        counted[side] += 1
        if side != stretch["edge"]:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}) is on the {side} edge, the plan puts it {stretch['edge']}")
        elif layer != stretch["layer"]:
            faults.append(f"{name} is on {layer}, the pin order puts it on {stretch['layer']}")

    # order along each stretch, and stretches of one edge in file order
    previous = {}
    for stretch in stretches:
        listed = [name for group, names in stretch["groups"] for name in names
                  if isinstance(pins.get(name), tuple) and pins[name][0] == stretch["edge"]]
        ranked = sorted(listed, key=lambda name: along(stretch, pins[name]))
        for rank, (expected, found) in enumerate(zip(listed, ranked), 1):
            if expected != found:
                faults.append(f"pin {rank} of stretch {stretch['name']} from the {stretch['from']} is {found}, "
                              f"the pin order has {expected}")
        for before, after in zip(ranked, ranked[1:]):
            if along(stretch, pins[after]) - along(stretch, pins[before]) < EPS:
                faults.append(f"{before} and {after} share a place on the {stretch['edge']} edge")
        earlier = previous.get(stretch["edge"])
        if earlier and ranked and earlier["ranked"]:
            if earlier["from"] == stretch["from"]:
                apart = along(stretch, pins[ranked[0]]) - along(stretch, pins[earlier["ranked"][-1]])
            else:
                spans = [sorted(along(stretch, pins[name]) for name in (group[0], group[-1]))
                         for group in (earlier["ranked"], ranked)]
                apart = max(spans[0][0] - spans[1][1], spans[1][0] - spans[0][1])
            if apart < EPS:
                faults.append(f"stretch {stretch['name']} overlaps or precedes stretch {earlier['name']} "
                              f"on the {stretch['edge']} edge")
        previous[stretch["edge"]] = dict(stretch, ranked=ranked)

    summary = ", ".join(f"{count} {side}" for side, count in counted.items() if count)
    if faults:
        places = "place" if len(faults) == 1 else "places"
        verdict.failed("pins", f"the placed pins differ from {order_path} in {len(faults)} {places} ({summary})", faults)
    else:
        verdict.passed("pins", f"every pin on the edge, layer and place of {order_path}: {summary}")


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def check_layers(verdict, settings, placed):
    faults = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        value = settings.get(name, "")
        if value == "" and name == "MAX_CLK_ROUTING_LAYER":
            continue
        if value == "" or not 1 <= layer_index(value) <= TOP_SIGNAL_LAYER:
            faults.append(f"{name} is '{value}', signals and clocks must stay on M1 to M{TOP_SIGNAL_LAYER}")

    for statement in placed.nets:
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD) (M\d+)", statement):
            if layer_index(layer) > TOP_SIGNAL_LAYER:
                faults.append(f"net {statement.split()[1]} is routed on {layer}")
                break
    power_layers = {"VDD": set(), "VSS": set()}
    for statement in placed.special_nets:
        net = statement.split()[1]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+)", statement))
        if net in power_layers:
            power_layers[net] |= layers
        elif layers & POWER_LAYERS:
            faults.append(f"special net {net} uses {sorted(layers & POWER_LAYERS)}, which carry power only")
    for net, layers in power_layers.items():
        if not POWER_LAYERS <= layers:
            faults.append(f"{net} has no mesh on {sorted(POWER_LAYERS - layers)}")
    if faults:
        verdict.failed("layers", "routing layers differ from the plan", faults)
    else:
        verdict.passed("layers", f"signals and clocks on M1 to M{TOP_SIGNAL_LAYER} in the settings and the layout, "
                       f"{' and '.join(sorted(POWER_LAYERS))} carry VDD and VSS alone")


# ---------------------------------------------------------------- scan
def check_scan(verdict, masters, placed):
    kinds = {}
    plain = []
    scan_flops = set()
    for name, master, status, x, y, orient in placed.placed_components():
        kinds[name] = master
        if master.startswith(("DFF", "ASYNC_DFF")):
            plain.append(f"{name} ({master})")
        elif master.startswith("SDF"):
            scan_flops.add(name)
    if plain:
        verdict.failed("scan", f"{len(plain)} registers are not scan flops", plain)
    else:
        verdict.passed("scan", f"every one of the {len(scan_flops)} registers is a scan flop")

    # connections of every net, and the drivers that tie a pin
    net_of = {}
    members = {}
    for statement in placed.nets:
        net = statement.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        members[net] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        for inst, pin in members[net]:
            net_of[(inst, pin)] = net

    # a scan output counts as tied while a tie cell drives it, through
    # buffers or not
    def tied(net, depth=0):
        for inst, pin in members.get(net, []):
            if inst == "PIN" or masters[kinds[inst]]["pins"].get(pin, {}).get("direction") != "OUTPUT":
                continue
            master = kinds[inst]
            if master.startswith("TIE"):
                return True
            if master.startswith(("BUF", "HB", "INV")) and depth < 20:
                return tied(net_of.get((inst, "A")), depth + 1)
            return False
        return False

    stitched = [flop for flop in scan_flops if (flop, "SI") in net_of]
    outputs_driven = [f"scan_out[{bit}]" for bit in range(SCAN_CHAINS)
                      if not tied(net_of.get(("PIN", f"scan_out[{bit}]")))]

    if not stitched and not outputs_driven:
        verdict.note("chains", f"not checked: none of the {len(scan_flops)} scan inputs is connected and every "
                     f"scan_out is tied, so the chains are not stitched yet")
        return
    trace_chains(verdict, masters, kinds, scan_flops, net_of, members)


def trace_chains(verdict, masters, kinds, scan_flops, net_of, members):
    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if pin.startswith("scan_out") else "INPUT"
        return masters[kinds[inst]]["pins"].get(pin, {}).get("direction", "INPUT")

    def outputs(inst):
        return [pin for pin, data in masters[kinds[inst]]["pins"].items()
                if data["direction"] == "OUTPUT" and (inst, pin) in net_of]

    def next_steps(net, seen):
        # sinks reached through buffers and inverters: scan inputs, lock-up
        # latch inputs and scan outputs
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in members.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                    continue
                if direction(inst, pin) != "INPUT":
                    continue
                master = kinds[inst]
                if inst in scan_flops and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith(("DHL", "DLL")) and pin == "D":
                    found.append((inst, pin))
                elif master.startswith(("BUF", "HB", "INV")):
                    frontier += [net_of[(inst, out)] for out in outputs(inst)]
        return found

    faults = []
    on_chain = {}
    ends = set()
    for bit in range(SCAN_CHAINS):
        port = f"scan_in[{bit}]"
        net = net_of.get(("PIN", port))
        length = 0
        last_flop = None
        seen = set()
        while True:
            steps = next_steps(net, seen) if net else []
            if len(steps) != 1:
                faults.append(f"chain from {port} stops after {length} flops at net {net}: "
                              f"{len(steps)} ways on")
                break
            inst, pin = steps[0]
            if inst == "PIN":
                ends.add(pin)
                break
            if inst in scan_flops:
                if inst in on_chain:
                    faults.append(f"{inst} is on the chains of {on_chain[inst]} and {port}")
                    break
                on_chain[inst] = port
                length += 1
                last_flop = inst
            out_pins = outputs(inst)
            net = net_of[(inst, out_pins[0])] if out_pins else None
        if last_flop and re.search(r"\.(stage1|stage\[0\])(\[|\$|$)", last_flop):
            faults.append(f"chain from {port} ends on the synchronizer first stage {last_flop}")

    missing = scan_flops - set(on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if len(ends) != SCAN_CHAINS:
        faults.append(f"{len(ends)} distinct scan outputs are reached, {SCAN_CHAINS} are planned")
    if faults:
        verdict.failed("chains", "the scan chains are incomplete", faults)
    else:
        lengths = {}
        for port in on_chain.values():
            lengths[port] = lengths.get(port, 0) + 1
        verdict.passed("chains", f"{SCAN_CHAINS} chains hold all {len(on_chain)} scan flops, "
                       f"{min(lengths.values())} to {max(lengths.values())} each")


def main():
    parser = argparse.ArgumentParser(description="placed design against the floorplan and scan targets")
    parser.add_argument("--settings", type=Path, default=Path("flow/config.mk"),
                        help="layout settings, a make file")
    parser.add_argument("--design-config", type=Path, default=Path("flow/config.mk"),
                        help="DESIGN_CONFIG under which the settings are read")
    parser.add_argument("--targets", type=Path, required=True,
                        help="the outline's floorplan targets, a make file")
    parser.add_argument("--floorplan-def", type=Path, required=True, help="DEF of the floorplan, for utilization")
    parser.add_argument("--placed-def", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell and macro views")
    parser.add_argument("--pin-order", type=Path, default=Path("flow/pin_order.txt"),
                        help="edges, stretches and order of the pins")
    args = parser.parse_args()

    verdict = Verdict()
    targets = read_targets(args.targets)
    settings = read_settings(args.settings, args.design_config.resolve())
    masters = read_lefs(args.lef)
    floorplan = Def(args.floorplan_def)
    placed = Def(args.placed_def)
    stretches = read_pin_order(args.pin_order)

    unknown = sorted({master for design in (floorplan, placed)
                      for _, master, *_ in design.placed_components() if master not in masters})
    if unknown:
        verdict.failed("views", f"{len(unknown)} masters have no LEF view", unknown)
        print(f"floorplan: {verdict.failures} checks failed")
        return 1

    core = check_outline(verdict, settings, placed, targets)
    if core is not None:
        check_utilization(verdict, masters, core, floorplan, placed, targets)
        macros = check_macros(verdict, masters, core, placed, targets)
        check_halos(verdict, settings, masters, macros, placed)
    check_pins(verdict, placed, stretches, args.pin_order)
    check_layers(verdict, settings, placed)
    check_scan(verdict, masters, placed)

    if verdict.failures:
        print(f"floorplan: {verdict.failures} checks failed")
        return 1
    print("floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
