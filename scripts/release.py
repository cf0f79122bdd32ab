#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release.py  Hand-off files of both levels and their manifest
# ----------------------------------------------------------------------------
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

LANE = "scanner_lane"
TOP = "deflate_scanner"
LEVELS = (LANE, TOP)
CORNERS = ("SS", "TT", "FF")
ABSTRACT = [f"{LANE}.lef"] + [f"{LANE}_{corner}.lib" for corner in CORNERS]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
NETLIST_SCRIPT = "scripts/release_netlist.tcl"
RUN_PATTERN = re.compile(r"[A-Za-z0-9][A-Za-z0-9_.-]*")


class ReleaseError(Exception):
    pass


def sha256_of(path, skip_date=False):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        if skip_date:
            for line in file:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        else:
            while block := file.read(1 << 22):
                digest.update(block)
    return digest.hexdigest()


def need_file(path, what):
    if not Path(path).is_file():
        raise ReleaseError(f"{what}: {path} is missing")
    return Path(path)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ReleaseError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# ============================================================================
# Collection
# ============================================================================
class Release:
    def __init__(self, build, out, run):
        self.build = build
        self.out = out
        self.run = run
        self.rows = []
        self.notes = []
        self.hashes = {}
        self.level_runs = {}

    def source_hash(self, path):
        key = Path(path).resolve()
        if key not in self.hashes:
            self.hashes[key] = sha256_of(path)
        return self.hashes[key]

    def add(self, source, name, note=None):
        source = need_file(source, name)
        target = self.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        digest = self.record(name, source, note)
        key = source.resolve()
        if key in self.hashes and self.hashes[key] != digest:
            raise ReleaseError(f"{source} changed while it was copied to {name}")

    def record(self, name, source, note=None):
        target = self.out / name
        digest = sha256_of(target)
        self.rows.append((name, target.stat().st_size, digest, str(source)))
        if note:
            self.notes.append(f"{name}: {note}")
        return digest

    def level_path(self, name):
        # sign-off names build files from the project's root
        if name.startswith("build/"):
            return self.build / name[len("build/"):]
        return Path(name)

    # Sign-off runs on these files
    # Every input that a level's sign-off run hashed must still hold that
    # content, so that the release, its commit and the verdict belong together.
    def signoff_report(self, level):
        path = need_file(self.build / "signoff" / level / "report.json", f"sign-off report of {level}")
        try:
            report = json.loads(path.read_text())
        except ValueError as error:
            raise ReleaseError(f"{path}: {error}")
        if not report.get("inputs"):
            raise ReleaseError(f"{level}: the sign-off report lists no inputs")
        for name, recorded in sorted(report["inputs"].items()):
            file = self.level_path(name)
            if not file.is_file():
                raise ReleaseError(f"{level}: sign-off read {name}, which is missing now")
            actual = self.source_hash(file)
            if actual != recorded:
                raise ReleaseError(f"{level}: sign-off read {name} with SHA-256 {recorded[:16]}, "
                                   f"the file now has {actual[:16]}")
        return report

    # Lane abstract
    # A view of the placed lane keeps its clock tree path arcs at zero
    # (scanner_lane-abstract), which the top would take as an ideal block.
    def abstract(self):
        views = self.build / LANE / "views"
        for name in ABSTRACT:
            source = need_file(views / name, "lane abstract")
            if name.endswith(".lib"):
                text = source.read_text()
                values = re.findall(r'timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)',
                                    text)
                if not values:
                    raise ReleaseError(f"{source}: no clock tree path arc on core_clk")
                if all(float(value) == 0.0 for value in values):
                    raise ReleaseError(f"{source}: clock tree path arcs of zero, a view of the placed lane")
            self.add(source, f"abstract/{name}")

    # Netlists
    def netlists(self, level):
        final = need_file(self.build / level / "6_final.v", f"netlist of {level}")
        odb = need_file(self.build / level / "6_final.odb", f"database of {level}")
        self.add(final, f"netlist/{level}.v",
                 "the flow's final netlist, written without physical-only cells (fill, decap, tap)")

        physical = self.out / "netlist" / f"{level}.physical.v"
        log = self.out.parent / f"{self.out.name}.{level}.netlist.log"
        environment = dict(os.environ, RELEASE_ODB=str(odb), RELEASE_NETLIST=str(physical))
        with open(log, "w") as file:
            result = subprocess.run(OPENROAD + [NETLIST_SCRIPT], env=environment, stdout=file,
                                    stderr=subprocess.STDOUT)
        text = log.read_text()
        if result.returncode != 0 or "release_netlist.tcl: written" not in text or not physical.is_file():
            raise ReleaseError(f"{level}: the netlist with physical cells was not written, see {log}")
        masters = {}
        for match in re.finditer(r"^master (\S+) (\d+) (logic|physical)$", text, re.M):
            masters[match.group(1)] = (int(match.group(2)), match.group(3))
        if not masters:
            raise ReleaseError(f"{level}: no master counts in {log}")

        # Each master's instances in both netlists against the database
        for netlist, keeps_physical in ((final, False), (physical, True)):
            found = count_instances(netlist, masters)
            for name, (count, kind) in masters.items():
                expected = count if keeps_physical or kind == "logic" else 0
                if found[name] != expected:
                    raise ReleaseError(f"{netlist}: {found[name]} instances of {name}, {expected} expected")
        physical_cells = sum(count for count, kind in masters.values() if kind == "physical")
        self.record(f"netlist/{level}.physical.v", odb,
                    f"every instance of the database with supply pins, {physical_cells} physical-only cells among them "
                    f"(write_verilog -include_pwr_gnd)")
        log.unlink()

    # Constraints
    # The committed SDC takes its mode from SIGNOFF_MODE and needs the
    # sign-off command's sdc.tcl. Sign-off writes what it read in each mode and
    # corner, with the port budgets tied to that corner's mean arrival pin.
    def constraints(self, level):
        self.add(Path("constraints") / f"{level}.sdc", f"sdc/{level}.sdc",
                 "committed constraints; mode from SIGNOFF_MODE (func, shift), sources sdc.tcl of the sign-off "
                 "command and long_life.tcl")
        configuration = tomllib.loads(need_file(Path("signoff") / f"{level}.toml", "configuration").read_text())
        modes = [mode["name"] for mode in configuration.get("mode", [])]
        if not modes:
            raise ReleaseError(f"signoff/{level}.toml names no mode")
        for mode in modes:
            for corner in CORNERS:
                source = self.build / "signoff" / level / "timing" / mode / corner / "effective.sdc"
                self.add(source, f"sdc/{level}.{mode}.{corner}.sdc",
                         f"constraints as sign-off read them in mode {mode} at {corner}")

    # Parasitics
    # The flow extracts once, with the kit's single set of rules. Sign-off
    # extracts each corner again; a corner whose file equals the flow's but
    # for its date is served by the flow's file.
    def parasitics(self, level):
        flow = need_file(self.build / level / "6_final.spef", f"parasitics of {level}")
        flow_body = sha256_of(flow, skip_date=True)
        served = []
        for corner in CORNERS:
            signoff = need_file(self.build / "signoff" / level / "parasitics" / f"{corner}.spef",
                                f"sign-off parasitics of {level}")
            if sha256_of(signoff, skip_date=True) == flow_body:
                served.append(corner)
            else:
                self.add(signoff, f"spef/{level}.{corner}.spef",
                         f"sign-off's extraction at {corner}, which differs from the flow's")
        note = "the flow writes one SPEF"
        if served:
            note += f"; it serves {', '.join(served)}, where sign-off's extraction equals it but for the date"
        self.add(flow, f"spef/{level}.spef", note)

    # A level built by an earlier run (the lane of a top built on its views)
    # names that run and its commit; every other file names this release's.
    def origin(self, name, commit):
        for level in LEVELS:
            if level in name and level in self.level_runs:
                return self.level_runs[level]
        return self.run, commit

    def write_manifest(self, commit, changed, reports):
        width = max(len(row[0]) for row in self.rows)
        lines = [
            "Deflate scanner release",
            "",
            f"run        {self.run}",
            f"commit     {commit}",
        ] + [
            f"level      {level} from run {run}, commit {level_commit}"
            for level, (run, level_commit) in sorted(self.level_runs.items())
        ] + [
            f"changed    {', '.join(changed) if changed else 'none'}",
            f"written    {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        ]
        for level in reports:
            report = reports[level]
            bars = "release bars" if report.get("release") else "without --release"
            lines.append(f"signoff    {level} {report.get('verdict', 'unknown')} "
                         f"(signoff {report.get('version', '?')}, {bars})")
        lines += ["", f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  run  commit  source"]
        for name, size, digest, source in sorted(self.rows):
            run, made_at = self.origin(name, commit)
            lines.append(f"{name:<{width}}  {size:>11}  {digest}  {run}  {made_at}  {source}")
        lines += ["", "notes"] + [f"  {note}" for note in sorted(self.notes)]
        (self.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


def count_instances(netlist, masters):
    found = dict.fromkeys(masters, 0)
    with open(netlist) as file:
        for line in file:
            if line.startswith(" ") and not line.startswith("  "):
                word = line[1:].split(" ", 1)[0]
                if word in found:
                    found[word] += 1
    return found


def collect(arguments):
    if not RUN_PATTERN.fullmatch(arguments.run):
        raise ReleaseError(f"run name '{arguments.run}': letters, digits, '_', '.' and '-' only")
    level_runs = {}
    for entry in arguments.level_run or []:
        match = re.fullmatch(r"([a-z_]+)=([A-Za-z0-9][A-Za-z0-9_.-]*)@([0-9a-f]{7,40})", entry)
        if not match or match.group(1) not in LEVELS:
            raise ReleaseError(f"--level-run {entry}: LEVEL=RUN@COMMIT with a level of {', '.join(LEVELS)}")
        level_runs[match.group(1)] = (match.group(2), match.group(3))
    build = Path(arguments.build)
    out = Path(arguments.out)
    partial = out.parent / f"{out.name}.partial"
    for folder in (out, partial):
        shutil.rmtree(folder, ignore_errors=True)
    partial.mkdir(parents=True)

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]

    # A release of the lane alone serves views/ between releases of both
    levels = [level for level in LEVELS if level in (arguments.level or LEVELS)]
    if set(arguments.level or LEVELS) - set(LEVELS):
        raise ReleaseError(f"--level: one of {', '.join(LEVELS)}")
    if LANE not in levels:
        raise ReleaseError(f"--level: a release holds the lane, whose views the top reads")
    if set(level_runs) - set(levels):
        raise ReleaseError(f"--level-run names a level that the release leaves out")

    release = Release(build, partial, arguments.run)
    release.level_runs = level_runs
    try:
        reports = {level: release.signoff_report(level) for level in levels}

        for level in levels:
            release.add(build / level / "6_final.gds", f"gds/{level}.gds",
                        "the lane's layout merged in" if level == TOP else None)
        release.abstract()
        for level in levels:
            release.netlists(level)
            release.constraints(level)
            release.parasitics(level)
            release.add(build / level / "scan_chains.txt", f"scan/{level}.chains.txt")
        release.add(Path("constraints") / "long_life.tcl", "sdc/long_life.tcl",
                    "long-life derates, sourced by both committed SDC files")

        release.write_manifest(commit, changed, reports)
    except BaseException:
        shutil.rmtree(partial, ignore_errors=True)
        raise
    partial.rename(out)
    print(f"RELEASE PASS  {len(release.rows)} files in {out}, run {arguments.run}, commit {commit[:12]}")


# ============================================================================
# Committed views
# ============================================================================
# The lane's abstract goes to the repository's views/ with the manifest's
# rows for it, after each file is checked against the manifest.
def views(arguments):
    release = Path(arguments.release)
    manifest = need_file(release / "MANIFEST.txt", "release manifest").read_text().splitlines()
    table = next((index for index, line in enumerate(manifest) if line.startswith("file ")), None)
    if table is None:
        raise ReleaseError(f"{release / 'MANIFEST.txt'}: no table of files")
    header = [line for line in manifest[1:table] if line]
    rows = {}
    for line in manifest:
        fields = line.split()
        if len(fields) == 6 and fields[0].startswith("abstract/"):
            rows[fields[0]] = fields
    target = Path(arguments.views)
    target.mkdir(exist_ok=True)
    lines = ["Deflate scanner lane views", ""] + header + [""]
    width = max(len(name) for name in ABSTRACT)
    for name in ABSTRACT:
        fields = rows.get(f"abstract/{name}")
        if not fields:
            raise ReleaseError(f"the release manifest has no row for abstract/{name}")
        source = need_file(release / fields[0], "released view")
        if sha256_of(source) != fields[2]:
            raise ReleaseError(f"{source} differs from its manifest row")
        lines.append(f"{name:<{width}}  {fields[1]:>11}  " + "  ".join(fields[2:]))
    for name in ABSTRACT:
        shutil.copyfile(release / "abstract" / name, target / name)
    (target / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"RELEASE VIEWS PASS  {len(ABSTRACT)} views in {target}")


def main():
    parser = argparse.ArgumentParser(description="hand-off files of the Deflate scanner")
    commands = parser.add_subparsers(dest="command", required=True)
    collecting = commands.add_parser("collect", help="collect the release from the final build")
    collecting.add_argument("--build", required=True)
    collecting.add_argument("--out", required=True)
    collecting.add_argument("--run", required=True)
    collecting.add_argument("--level-run", action="append",
                            help="LEVEL=RUN@COMMIT for a level built by an earlier run")
    collecting.add_argument("--level", action="append",
                            help="a level to release (both when none is given)")
    viewing = commands.add_parser("views", help="copy the lane's abstract into the repository")
    viewing.add_argument("--release", required=True)
    viewing.add_argument("--views", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "collect":
            collect(arguments)
        else:
            views(arguments)
    except ReleaseError as error:
        print(f"RELEASE FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
