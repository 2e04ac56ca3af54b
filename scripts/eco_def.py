"""DEF and LEF readers shared by the ECO checks.

Only the sections that the checks compare are read: the outline, COMPONENTS and PINS. Reading
stops once both sections are closed, so the NETS of a routed DEF are never parsed.
"""
import glob
import os
import re

PLACEMENT = {"PLACED", "FIXED", "COVER"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


def read_def(path, skip=None):
    """Outline, components and pins of a DEF. Components whose master skip() accepts keep only
    their master, which saves most of the time on a filled layout."""
    skipped = {}
    layout = {"units": None, "die": None, "components": {}, "pins": {}}
    components = layout["components"]
    pins = layout["pins"]
    section = None
    declared = {}
    closed = set()
    pending = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("COMPONENTS", "PINS"):
                    section = fields[0]
                    declared[section] = int(fields[1])
                elif fields[0] == "UNITS":
                    layout["units"] = int(fields[3])
                elif fields[0] == "DIEAREA":
                    layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif fields[0] in ("NETS", "SPECIALNETS") and len(closed) == 2:
                    break
                continue
            if line.startswith("END "):
                if pending:
                    raise DefError(f"{path}:{number}: unterminated {section} statement")
                closed.add(section)
                section = None
                if len(closed) == 2:
                    break
                continue
            if skip and not pending and section == "COMPONENTS":
                head = line.split(None, 3)
                if len(head) > 3 and head[0] == "-" and line.rstrip().endswith(";"):
                    master = head[2]
                    if master not in skipped:
                        skipped[master] = bool(skip(master))
                    if skipped[master]:
                        components[plain(head[1])] = (master, None, None)
                        continue
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            fields = " ".join(pending).split() if len(pending) > 1 else line.split()
            pending = []
            if fields[0] != "-":
                raise DefError(f"{path}:{number}: cannot read {section} statement '{' '.join(fields[:4])}'")
            if section == "COMPONENTS":
                components[plain(fields[1])] = component(fields, path, number)
            else:
                pins[plain(fields[1])] = tuple(fields[2:])
    for section in ("COMPONENTS", "PINS"):
        if section not in closed:
            raise DefError(f"{path}: no complete {section} section")
    if len(components) != declared["COMPONENTS"] or len(pins) != declared["PINS"]:
        raise DefError(f"{path}: {len(components)} components and {len(pins)} pins read, "
                       f"{declared['COMPONENTS']} and {declared['PINS']} declared")
    if layout["units"] is None or layout["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return layout


def component(fields, path, number):
    master = fields[2]
    for index in range(3, len(fields)):
        keyword = fields[index]
        if keyword in PLACEMENT:
            if fields[index + 1] != "(" or fields[index + 4] != ")":
                raise DefError(f"{path}:{number}: cannot read the placement of {fields[1]}")
            place = (int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
            return master, keyword, place
        if keyword == "UNPLACED":
            return master, keyword, None
    return master, "UNPLACED", None


def write_def(source, target, edit):
    """Copy a DEF with each COMPONENTS line that edit(fields) answers with new fields replaced."""
    section = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                out.write(line)
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                out.write(line)
                continue
            fields = line.split()
            if fields and fields[0] == "-" and fields[-1] == ";":
                changed = edit(fields)
                if changed:
                    line = "    " + " ".join(changed) + "\n"
            out.write(line)


class Library:
    """Class and size of each master, from the kit's standard-cell LEFs and a macro's own LEF."""

    def __init__(self, lef_files=None, lef_dir=None):
        if lef_dir is None and "FLOW_HOME" in os.environ:
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        self.lef_dir = lef_dir
        if lef_files is None:
            if lef_dir is None:
                raise DefError("no LEF given and FLOW_HOME is not set")
            lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
            if not lef_files:
                raise DefError(f"no standard-cell LEF in {lef_dir}")
        self.masters = {}
        for path in lef_files:
            self.read(path)

    def read(self, path):
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    self.masters[name] = {"class": "", "width": None, "height": None}
                elif name and fields[0] == "CLASS":
                    self.masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE":
                    self.masters[name]["width"] = float(fields[1])
                    self.masters[name]["height"] = float(fields[3])
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None

    def master(self, name):
        if name not in self.masters and self.lef_dir:
            path = os.path.join(self.lef_dir, name + ".lef")
            if os.path.exists(path):
                self.read(path)
        if name not in self.masters or self.masters[name]["width"] is None:
            raise DefError(f"master {name} is in no LEF read")
        return self.masters[name]

    def kind(self, name):
        """macro, physical (taps, endcaps, fill and decap) or cell"""
        lef_class = self.master(name)["class"]
        if lef_class.startswith("BLOCK") or lef_class.startswith("RING") or lef_class.startswith("PAD"):
            return "macro"
        if lef_class.startswith("ENDCAP") or lef_class in ("CORE SPACER", "CORE WELLTAP") \
                or lef_class.startswith("CORE ENDCAP"):
            return "physical"
        return "cell"

    def area(self, name):
        master = self.master(name)
        return master["width"] * master["height"]

    def width(self, name):
        return self.master(name)["width"]


def read_banned(path):
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not names:
        raise DefError(f"{path} lists no banned cell")
    return names
