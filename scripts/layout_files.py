"""Readers for the kit's LEF masters and a block's DEF, enough for area and cell counts."""
import os
import re


def kit_lefs():
    """The standard-cell and SRAM LEFs that the layout is made with."""
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    names += ["fakeram_256x64.lef", "fakeram_256x128.lef"]
    files = [os.path.join(folder, name) for name in names]
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"{path} is missing")
    return files


def read_lefs(paths):
    """{master: (class, width_um, height_um)} and {site: (width_um, height_um)} over the given LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        size = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, kind, size = words[1], words[0], None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if kind == "SITE":
                        sites[name] = size
                    else:
                        masters[name] = (kind, *size)
                    name = None
    return masters, sites


def read_def(path):
    """Units, die box and row boxes (in DEF units) and the list of (instance, master) pairs."""
    units = None
    die = None
    rows = []
    components = []
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    continue
                match = component.match(line)
                if match:
                    components.append(match.groups())
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"{path}: the die is not a rectangle")
                die = numbers
            elif line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA, so this is not a block's DEF")
    if not components:
        raise SystemExit(f"{path}: no components")
    return units, die, rows, components
