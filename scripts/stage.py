#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tempfile

import yaml

ORDER = ["yosys", "synth", "floorplan", "place", "cts", "grt", "route", "finish"]

# what the flow leaves in its results, logs and reports folders, by stage
RESULTS = {
    "yosys": ["clock_period.txt", "1_1_*", "1_2_*", "mem*.json"],
    "synth": ["1_synth.*"],
    "floorplan": ["2_*", "*_pins.tcl"],
    "place": ["3_*"],
    "cts": ["4_*"],
    "grt": ["5_1_*", "route.guide", "output_guide.mod", "updated_clks.sdc"],
    "route": ["5_2_*", "5_3_*", "5_route.*"],
    "finish": ["6_*"],
}
LOGS = {
    "yosys": ["1_1_*", "1_2_*"],
    "synth": ["1_synth.*"],
    "floorplan": ["2_*"],
    "place": ["3_*"],
    "cts": ["4_*"],
    "grt": ["5_1_*"],
    "route": ["5_2_*", "5_3_*"],
    "finish": ["6_*"],
}
REPORTS = {
    "yosys": ["synth_*"],
    "floorplan": ["2_*"],
    "place": ["3_*"],
    "cts": ["4_*", "cts_*"],
    "grt": ["5_1_*", "congestion.rpt", "grt_*"],
    "route": ["5_route_drc*", "drt_*"],
    "finish": ["6_*", "final_*"],
}

# the results that the next stage reads, checked against the stamp
HANDS = {
    "yosys": ["1_2_yosys.v", "1_2_scan_flops.txt"],
    "synth": ["1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "grt": ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"],
    "route": ["5_route.odb", "5_route.sdc"],
    "finish": ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.spef", "6_final.gds"],
}

# the flow's own scripts of each stage; the files that they source are
# found by name
FLOW_SCRIPTS = {
    "yosys": ["synth_canonicalize.tcl", "synth.tcl"],
    "synth": ["synth_odb.tcl"],
    "floorplan": ["floorplan.tcl", "macro_place.tcl", "tapcell.tcl", "pdn.tcl"],
    "place": ["global_place_skip_io.tcl", "io_placement.tcl", "global_place.tcl",
              "resize.tcl", "detail_place.tcl"],
    "cts": ["cts.tcl"],
    "grt": ["global_route.tcl"],
    "route": ["detail_route.tcl", "fillcell.tcl"],
    "finish": ["density_fill.tcl", "final_report.tcl"],
}

# settings that the flow's variable list puts in no stage, or in an earlier
# one than the first that reads them here
FIRST_READ = {
    "LIB_FILES": "yosys",
    "ADDITIONAL_LIBS": "yosys",
    "DONT_USE_CELLS": "yosys",
    "SYNTH_SCRIPT": "yosys",
    "TECH_LEF": "synth",
    "SC_LEF": "synth",
    "ADDITIONAL_LEFS": "synth",
    "CORNERS": "synth",
    "SLOW_LIB_FILES": "synth",
    "FAST_LIB_FILES": "synth",
    "TYPICAL_LIB_FILES": "synth",
    # yosys takes the clock period from ABC_CLOCK_PERIOD_IN_PS, so a change
    # to the constraints starts at the step that first reads them
    "SDC_FILE": "synth",
    # the floorplan hands the density only to the macro placer, which finds
    # no macro in the partition and only fixed ones in the top, and leaves
    # the database as it is
    "PLACE_DENSITY": "place",
}

# settings that say where things are rather than what, the thread count
# that each stage is given, the clock period file that yosys makes from
# ABC_CLOCK_PERIOD_IN_PS, and a tolerance that only the checks read
IGNORED = {"DESIGN_CONFIG", "WORK_HOME", "FLOW_HOME", "RESULTS_DIR", "LOG_DIR",
           "REPORTS_DIR", "OBJECTS_DIR", "SCRIPTS_DIR", "UTILS_DIR", "PLATFORM_DIR",
           "DESIGN_DIR", "PYTHON_EXE", "OPENROAD_EXE", "YOSYS_EXE", "MAKEFLAGS",
           "CURDIR", "SHELL", "NUM_CORES", "SDC_FILE_CLOCK_PERIOD", "UTILIZATION_TOLERANCE"}

TEXT_SUFFIXES = (".tcl", ".sdc", ".mk", ".py", ".sh")
NAME = re.compile(r"\b[A-Z][A-Z0-9_]{2,}\b")
SIBLING = re.compile(r"\b[\w.-]+\.(?:tcl|sdc)\b")
ABSOLUTE = re.compile(r"/[\w./-]+")


def say(level, stage, text):
    print(f"stage {level} {stage}: {text}", flush=True)


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "=" not in flags[0] and "n" in flags[0]


# a dry run changes no stamp, so the first stage that would run leaves its
# name for the later ones of the same make in a file named after that make
def dry_marker(level):
    process = os.getppid()
    while process > 1:
        with open(f"/proc/{process}/stat") as handle:
            fields = handle.read().rsplit(")", 1)
        if fields[0].split("(", 1)[1] == "make":
            break
        process = int(fields[1].split()[1])
    started = fields[1].split()[19]
    return os.path.join(tempfile.gettempdir(), f"stage-dry-run-{process}-{started}-{level}")


def sha(path, root=None):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if root is None:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        else:
            data = handle.read()
            for prefix in root:
                data = data.replace(prefix.encode(), b"$ROOT")
            digest.update(data)
    return digest.hexdigest()


class Level:
    def __init__(self, level, config_command):
        self.level = level
        self.root = os.getcwd()
        self.roots = sorted({self.root, os.path.realpath(self.root)}, key=len, reverse=True)
        self.config = self.resolve(config_command)
        self.results = self.config["RESULTS_DIR"]
        self.logs = self.config["LOG_DIR"]
        self.reports = self.config["REPORTS_DIR"]
        self.work = self.config["WORK_HOME"]
        self.stamps = os.path.join(self.work, "stamps")
        with open(os.path.join(self.config["SCRIPTS_DIR"], "variables.yaml")) as handle:
            self.variables = yaml.load(handle, Loader=getattr(yaml, "CSafeLoader", yaml.SafeLoader))
        self.exported = self.project_exports()

    # the level's settings as the flow resolves them, from a make of its own
    # so that a dry run or the caller's flags do not reach it
    def resolve(self, command):
        environment = {key: value for key, value in os.environ.items()
                       if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
        words = shlex.split(command) + ["print-ISSUE_VARIABLES"]
        done = subprocess.run(words, capture_output=True, text=True, env=environment)
        if done.returncode != 0:
            sys.exit(f"stage: the flow's settings could not be read:\n{done.stderr}")
        config = {}
        for line in done.stdout.splitlines():
            line = line.strip()
            if line.startswith("ISSUE_VARIABLES:"):
                line = line.split(":", 1)[1].strip()
            name, equals, value = line.partition("=")
            if equals and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                config[name] = "" if value == "''" else value
        for name in ("RESULTS_DIR", "LOG_DIR", "REPORTS_DIR", "WORK_HOME", "SCRIPTS_DIR"):
            if name not in config:
                sys.exit(f"stage: the flow's settings have no {name}")
        return config

    def project_exports(self):
        names = set()
        for path in (os.path.join(self.root, "flow", "common", "settings.mk"),
                     os.path.join(self.root, "flow", self.level, "config.mk")):
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"\s*export\s+([A-Z][A-Z0-9_]*)\s*[:?+]?=", line)
                    if match:
                        names.add(match.group(1))
        return names

    def normal(self, text):
        for prefix in self.roots:
            text = text.replace(prefix, "$ROOT")
        return text

    def inside(self, path):
        return any(path.startswith(prefix + "/") for prefix in self.roots)

    def staged(self, name):
        stages = self.variables.get(name, {}).get("stages") or []
        mapped = set()
        for stage in stages:
            if stage == "All stages":
                mapped.add(ORDER[0])
            elif stage == "synth":
                mapped.add("yosys")
            elif stage == "final":
                mapped.add("finish")
            elif stage in ORDER:
                mapped.add(stage)
        return mapped

    # the files and settings that the scripts of a stage name, followed
    # through the files that they source
    def scan(self, stage, extra):
        scripts = self.config["SCRIPTS_DIR"]
        queue = [os.path.join(scripts, name) for name in FLOW_SCRIPTS.get(stage, [])]
        queue += [os.path.abspath(path) for path in extra]
        for name, value in self.config.items():
            if stage in self.assigned(name):
                queue += [token for token in value.split() if os.path.isfile(token)]
        names, files, seen = set(), set(), set()
        folders = {os.path.join(self.root, "flow", "common"),
                   os.path.join(self.root, "flow", self.level),
                   os.path.join(self.root, "constraints", self.level)}
        while queue:
            path = queue.pop()
            if path in seen or not os.path.isfile(path):
                continue
            seen.add(path)
            files.add(path)
            if not path.endswith(TEXT_SUFFIXES) or os.path.getsize(path) > 1 << 20:
                continue
            with open(path, errors="replace") as handle:
                text = handle.read()
            flow_script = path.startswith(scripts + "/")
            for name in set(NAME.findall(text)) & set(self.config):
                if name in IGNORED:
                    continue
                if name in FIRST_READ and FIRST_READ[name] != stage and stage in ORDER:
                    continue
                # the flow drops a staged setting outside its stages
                staged = self.staged(name)
                if flow_script and staged and stage not in staged:
                    continue
                names.add(name)
                queue += [token for token in self.config[name].split() if os.path.isfile(token)]
            # our scripts share names with the flow's own (cts.tcl), so a
            # name is looked up among the scripts of its own side only
            for sibling in SIBLING.findall(text):
                for folder in ({scripts} if flow_script else folders | {os.path.dirname(path)}):
                    queue.append(os.path.join(folder, sibling))
            for absolute in ABSOLUTE.findall(text):
                if self.inside(absolute):
                    queue.append(absolute)
        return names, files

    def assigned(self, name):
        if name in FIRST_READ:
            return {FIRST_READ[name]}
        return self.staged(name)

    def settings(self, stage, extra):
        names, files = self.scan(stage, extra)
        names |= {name for name in self.config if stage in self.assigned(name)}
        if stage == ORDER[0]:
            names |= {name for name in self.exported if name in self.config
                      and not self.assigned(name) and not self.read_elsewhere(name)}
        return names - IGNORED, files

    def read_elsewhere(self, name):
        if not hasattr(self, "_scanned"):
            self._scanned = set()
            for stage in ORDER[1:]:
                self._scanned |= self.scan(stage, [])[0]
        return name in self._scanned

    def tools(self, stage):
        flow = self.config.get("FLOW_HOME", os.path.dirname(self.config["SCRIPTS_DIR"]))
        digest = hashlib.sha256()
        paths = [os.path.join(flow, "Makefile")]
        paths += glob.glob(os.path.join(flow, "scripts", "*"))
        paths += glob.glob(os.path.join(self.config.get("PLATFORM_DIR", ""), "*.*"))
        for path in sorted(p for p in paths if os.path.isfile(p)):
            digest.update(f"{os.path.relpath(path, flow)} {sha(path)}\n".encode())
        tool, option = ("yosys", "-V") if stage == "yosys" else ("openroad", "-version")
        executable = self.config[f"{tool.upper()}_EXE"]
        version = subprocess.run([executable, option], capture_output=True, text=True)
        if version.returncode != 0 or not version.stdout.strip():
            sys.exit(f"stage: {executable} {option} gave no version")
        return [f"tool flow {digest.hexdigest()}", f"tool {tool} {version.stdout.strip()}"]

    def reads(self, stage, after, extra, given):
        names, files = self.settings(stage, extra)
        lines = [f"stage {stage}"]
        if after:
            lines.append(f"after {after} {read_stamp(self.stamp(after)).get('key', 'none')}")
        lines += self.tools(stage)
        own = (self.results + "/", self.logs + "/")
        for name in sorted(names):
            lines.append(f"setting {name} {self.normal(self.config[name])}")
            for token in self.config[name].split():
                if os.path.isfile(token):
                    files.add(token)
                elif token.startswith("/") and not token.startswith(own) and not os.path.exists(token):
                    lines.append(f"file {self.normal(token)} missing")
        for path in extra:
            if not os.path.isfile(path):
                lines.append(f"file {self.normal(os.path.abspath(path))} missing")
        for item in given:
            lines.append(f"setting {item}")
        files = {path for path in files if not path.startswith(own)}
        for path in sorted(files):
            root = self.roots if self.inside(path) else None
            lines.append(f"file {self.normal(path)} {sha(path, root)}")
        return lines, files

    def stamp(self, stage):
        return os.path.join(self.stamps, f"{stage}.key")


def read_stamp(path):
    stamp = {"reads": [], "made": {}, "after": None}
    if not os.path.isfile(path):
        return stamp
    with open(path) as handle:
        for line in handle:
            word, _, rest = line.rstrip("\n").partition(" ")
            if word == "key":
                stamp["key"] = rest
            elif word == "made":
                name, _, digest = rest.rpartition(" ")
                stamp["made"][name] = digest
            else:
                stamp["reads"].append(line.rstrip("\n"))
                if word == "after":
                    stamp["after"] = rest.split()[0]
    return stamp


def key_of(reads):
    return hashlib.sha256("\n".join(reads).encode()).hexdigest()


def label(line):
    words = line.split()
    if words[0] in ("setting", "tool"):
        return words[1].split("=")[0]
    if words[0] == "file":
        return words[1].replace("$ROOT/", "")
    if words[0] == "after":
        return f"{words[1]}'s key"
    return words[0]


def changes(old, new):
    before, now = set(old), set(new)
    names = []
    for line in sorted(before ^ now):
        name = label(line)
        if name not in names:
            names.append(name)
    return names


class Stage:
    def __init__(self, level, name, after, makes):
        self.level = level
        self.name = name
        self.after = after
        self.makes = makes

    def outputs(self):
        found = []
        if self.makes:
            for pattern in self.makes:
                found += glob.glob(os.path.join(self.level.work, pattern))
            return sorted(set(found))
        for folder, table in ((self.level.results, RESULTS), (self.level.logs, LOGS),
                              (self.level.reports, REPORTS)):
            for pattern in table.get(self.name, []):
                found += glob.glob(os.path.join(folder, pattern))
        # the abstract's constraints (3_place_abstract.sdc) belong to it
        found = [path for path in found if not path.endswith("_abstract.sdc")]
        return sorted(set(found), key=touch_order)

    def hands(self):
        if self.makes:
            return [os.path.relpath(path, self.level.work) for path in self.outputs()]
        return [os.path.relpath(os.path.join(self.level.results, name), self.level.work)
                for name in HANDS[self.name]]

    def made(self):
        digests = {}
        for name in self.hands():
            path = os.path.join(self.level.work, name)
            if os.path.isfile(path):
                digests[name] = sha(path)
        return digests


# clock_period.txt is made ahead of the yosys steps
def touch_order(path):
    name = os.path.basename(path)
    return (name != "clock_period.txt", os.path.dirname(path), name)


def downstream(level, stage):
    names = set(ORDER[ORDER.index(stage):]) if stage in ORDER else {stage}
    grew = True
    while grew:
        grew = False
        for path in glob.glob(os.path.join(level.stamps, "*.key")):
            name = os.path.basename(path)[:-4]
            after = read_stamp(path)["after"]
            if name not in names and after in names:
                names.add(name)
                grew = True
    return names


# the stamps stay, so that a stage that fails is reported with the same
# reason next time; they no longer match results that are gone
def remove(level, stage, makes):
    for name in downstream(level, stage):
        if name in ORDER:
            paths = Stage(level, name, None, None).outputs()
        elif name == stage:
            paths = Stage(level, name, None, makes).outputs()
        else:
            made = read_stamp(level.stamp(name))["made"]
            paths = [os.path.join(level.work, path) for path in made]
        for path in paths:
            if os.path.isfile(path):
                os.remove(path)


# re-date a current stage only when a file is newer than one of its results,
# so that checks keyed on dates stay current in an unchanged tree. The flow's
# make compares dates with files that no key holds (SDC_FILE for yosys's
# clock period), so every file that a setting names is compared here.
def redate(stage, files):
    outputs = stage.outputs()
    if not outputs:
        return False
    level = stage.level
    own = (level.results + "/", level.logs + "/", level.reports + "/")
    named = {token for value in level.config.values() for token in value.split()
             if token.startswith("/") and not token.startswith(own) and os.path.isfile(token)}
    files = set(files) | named
    if stage.after in ORDER:
        files |= set(Stage(level, stage.after, None, None).outputs())
    elif stage.after:
        # a stage of the project's own (eco) names its results in its stamp;
        # the partition's views, after its ECO, stayed older than the ECO's
        # re-dated results and make handoff refused them
        made = read_stamp(level.stamp(stage.after))["made"]
        files |= {path for path in (os.path.join(level.work, name) for name in made) if os.path.isfile(path)}
    newest = max((os.path.getmtime(path) for path in files), default=0)
    if min(os.path.getmtime(path) for path in outputs) > newest:
        return False
    for path in outputs:
        os.utime(path)
    return True


# the flow's make rebuilds a stage whose results are older than a file
# that it names (PDN_TCL, for one), so a script edited while a long stage
# ran made the next stage's make redo the flow from the floorplan. The
# earlier stages were judged by their keys when this make reached them, so
# their results are dated now, in order, and a change to their inputs
# waits for the next make, which reruns them by key.
def hold_earlier(level, name, after):
    if name in ORDER:
        earlier = ORDER[:ORDER.index(name)]
    elif after in ORDER:
        earlier = ORDER[:ORDER.index(after) + 1]
    else:
        earlier = []
    for stage in earlier:
        for path in Stage(level, stage, None, None).outputs():
            os.utime(path)


def write_stamp(level, stage, reads, made):
    os.makedirs(level.stamps, exist_ok=True)
    temporary = level.stamp(stage.name) + ".new"
    with open(temporary, "w") as handle:
        for line in reads:
            handle.write(line + "\n")
        handle.write(f"key {key_of(reads)}\n")
        for name, digest in sorted(made.items()):
            handle.write(f"made {name} {digest}\n")
    os.replace(temporary, level.stamp(stage.name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--config", required=True)
    parser.add_argument("--after")
    parser.add_argument("--reads", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--makes", nargs="*", default=[])
    parser.add_argument("--adopt", action="store_true")
    parser.add_argument("--show", action="store_true")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]

    level = Level(arguments.level, arguments.config)
    name = arguments.stage
    if name in ORDER:
        after = ORDER[ORDER.index(name) - 1] if name != ORDER[0] else None
    elif arguments.after and arguments.makes:
        after = arguments.after
    else:
        sys.exit(f"stage: {name} is not a stage of the flow, so it needs --after and --makes")
    stage = Stage(level, name, after, arguments.makes)
    given = list(arguments.setting) + [f"NUM_CORES={level.config.get('NUM_CORES', '')}"]
    reads, files = level.reads(name, after, arguments.reads, given)
    key = key_of(reads)
    if arguments.show:
        print("\n".join(reads))
        return 0

    stamp = read_stamp(level.stamp(name))
    made = stage.made()
    if "key" not in stamp:
        reason = "no stamp"
    elif stamp["key"] != key_of(stamp["reads"]):
        reason = "stamp damaged"
    elif stamp["key"] != key:
        reason = ", ".join(changes(stamp["reads"], reads)[:6]) + " changed"
    elif set(stamp["made"]) != set(made) or not made:
        missing = sorted(set(stamp["made"]) - set(made))
        unstamped = sorted(set(made) - set(stamp["made"]))
        if unstamped and not missing:
            reason = f"{os.path.basename(unstamped[0])} not in its stamp"
        else:
            reason = f"{os.path.basename((missing or stage.hands())[0])} missing"
    elif stamp["made"] != made:
        altered = sorted(n for n in made if made[n] != stamp["made"][n])
        reason = f"{os.path.basename(altered[0])} differs from its stamp"
    else:
        reason = None

    if dry_run():
        marker = dry_marker(level.level)
        if os.path.isfile(marker):
            with open(marker) as handle:
                reason = f"after {handle.read().strip()}"
        elif reason is not None:
            with open(marker, "w") as handle:
                handle.write(name)

    if reason is None:
        if dry_run():
            say(level.level, name, f"current, key {key[:12]}")
        else:
            redated = redate(stage, files)
            say(level.level, name, f"current, key {key[:12]}{', re-dated' if redated else ''}")
        return 0

    if arguments.adopt:
        if not made or set(made) != set(stage.hands()):
            sys.exit(f"stage {level.level} {name}: results missing, nothing to adopt")
        if not dry_run():
            redate(stage, files)
            write_stamp(level, stage, reads, made)
        say(level.level, name, f"adopted as built ({reason}), key {key[:12]}")
        return 0

    if dry_run():
        say(level.level, name, f"would run ({reason}): {shlex.join(command)}")
        return 0
    say(level.level, name, f"runs ({reason}), {level.config.get('NUM_CORES')} threads")
    print(shlex.join(command), flush=True)
    hold_earlier(level, name, after)
    remove(level, name, arguments.makes)
    if not command:
        sys.exit(f"stage {level.level} {name}: no command to run")
    done = subprocess.run(command)
    if done.returncode != 0:
        say(level.level, name, f"failed, exit {done.returncode}")
        return done.returncode
    made = stage.made()
    missing = sorted(set(stage.hands()) - set(made))
    if missing or not made:
        say(level.level, name, f"finished without {', '.join(missing) or 'results'}")
        return 1
    write_stamp(level, stage, reads, made)
    say(level.level, name, f"stamped, key {key[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
