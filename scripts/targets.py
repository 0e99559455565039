#!/usr/bin/env python3
# ======================================================================
# targets.py
# Targets that the sign-off command does not measure
# ======================================================================

# Usage, from the project root:
#   scripts/targets.py [--top-signoff DIR] [--slice-signoff DIR]
#                      [--top-build DIR] [--slice-build DIR]
#
# Every row is printed, misses too. The exit status is 1 on a miss and on
# any input that is missing or cannot be read; a row without a goal only
# reports its figure. Seen to fail on the bad inputs under
# tests/cases/hierarchy (see its README).

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SLICE_COPIES = 4
START_UTILIZATION_PCT = 54.0

# The floorplan rounds the outline up to the row and track grid, which
# moves the starting utilization by less than a point
UTILIZATION_TOLERANCE_PCT = 1.0

# Planned cells of each level, at placement and after the clock tree
# without hold delay cells, beside the requirements' estimate
CELL_PLAN = {
    "cfm_slice": {"placed": 55200, "final": 59300, "estimate": 26000},
    "cfm_top": {"placed": 35500, "final": 38400, "estimate": 15000},
}
HOLD_DELAY_PREFIX = "HB"

# Margin on the planned counts
CELL_PLAN_MARGIN_PCT = 5.0

SLVT_SHARE_PCT = 32.0
IR_DROP_PCT = 3.0
IR_POWER_SCALE = 1.25

# LEF classes of the standard cells that are counted
COUNTED_CLASSES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


class MissingInput(Exception):
    pass


# ----------------------------------------------------------------------
# Result table
# ----------------------------------------------------------------------

class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, goal, measured, result, source):
        self.rows.append((target, goal, measured, result, source))

    def judge(self, target, goal, value, unit, ok, source, digits=1):
        measured = f"{value:,.{digits}f}{unit}"
        self.add(target, goal, measured, "pass" if ok else "MISS", source)

    def report(self, target, value, unit, source, digits=1):
        self.add(target, "none stated", f"{value:,.{digits}f}{unit}", "report", source)

    def error(self, target, goal, message):
        self.add(target, goal, "not measured", "ERROR", message)

    def failed(self):
        return [row for row in self.rows if row[3] in ("MISS", "ERROR")]

    def print(self):
        header = ("Target", "Goal", "Measured", "Result", "Source")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(4)]
        line = "  ".join("-" * width for width in widths) + "  " + "-" * 6
        print(line)
        print("  ".join(header[column].ljust(widths[column]) for column in range(4)) + "  " + header[4])
        print(line)
        for row in self.rows:
            print("  ".join(str(row[column]).ljust(widths[column]) for column in range(4)) + "  " + row[4])
        print(line)


# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

# Masters of a database with their LEF class, size and count
SURVEY_DATABASE = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(TARGETS_ODB)
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
puts "UNITS [$block getDbUnitsPerMicron]"
puts "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set counts [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  dict set masters [$master getName] $master
}
dict for {name count} $counts {
  set master [dict get $masters $name]
  puts "MASTER $name [$master getType] [$master getWidth] [$master getHeight] $count"
}
"""

# Latency of every register clock pin, by clock and by part of the design
SURVEY_CLOCKS = r"""
proc give_up {message} {
  puts "ERROR $message"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TARGETS_CORNER)
foreach vt {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      give_up "[llength $files] Liberty files for $group $vt at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set_cmd_units -time ps -capacitance fF
foreach netlist $::env(TARGETS_NETLISTS) {
  read_verilog $netlist
}
# Taps, fill and decaps have no Liberty, and the link leaves them out
sta::redirect_string_begin
set failed [catch {link_design $::env(TARGETS_DESIGN)} error]
set messages [sta::redirect_string_end]
if {$failed} {
  give_up "link_design: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Error|Warning)} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL) not found} $line]} {
    give_up "link_design: $line"
  }
}
foreach {path spef} $::env(TARGETS_SPEF) {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  give_up "report_parasitic_annotation gave no count"
}
proc drives_nothing {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
    return [expr {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]}]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    give_up "report_parasitic_annotation names $name, which is no pin"
  }
  return [expr {[$pin net] eq "NULL"}]
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name] && ![drives_nothing $name]} {
    incr unannotated
  }
}
puts "UNANNOTATED $unannotated"
source /opt/signoff/sdc.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
set stats [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    set part [expr {[regexp {^(u_slice_\d+)/} $name] ? "slices" : "own"}]
    dict for {corner_name seconds} $corners {
      set ps [expr {$seconds * 1e12}]
      foreach key [list [list $clock $part] [list $clock all]] {
        if {![dict exists $stats $key]} {
          dict set stats $key [list 0 $ps $ps 0.0]
        }
        lassign [dict get $stats $key] count low high sum
        dict set stats $key [list [incr count] [expr {min($low, $ps)}] [expr {max($high, $ps)}] [expr {$sum + $ps}]]
      }
    }
  }
}
foreach clock [all_clocks] {
  puts "DEFINED [get_name $clock]"
}
dict for {key values} $stats {
  lassign $values count low high sum
  puts [format "LATENCY %s %s %d %.3f %.3f %.3f" {*}$key $count $low $high [expr {$sum / $count}]]
}
"""


def run_tool(command, script, environment, what):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(command + [script_path], cwd=ROOT, capture_output=True, text=True,
                                env=os.environ | environment)
    except OSError as error:
        raise MissingInput(f"{what}: {error}")
    finally:
        os.unlink(script_path)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "Warning 1212" not in line]
        raise MissingInput(f"{what} stopped with status {result.returncode}: {' | '.join(lines[-3:])}")
    return result.stdout


def need_file(path):
    if not Path(ROOT, path).is_file():
        raise MissingInput(f"{path} is missing")
    return path


# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------

class Survey:
    """Cells of one database, sorted by what the targets count."""

    def __init__(self, odb):
        need_file(odb)
        self.source = str(odb)
        output = run_tool(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"], SURVEY_DATABASE,
                          {"TARGETS_ODB": str(odb)}, f"openroad on {odb}")
        units, core, self.masters = None, None, []
        for line in output.splitlines():
            words = line.split()
            if not words or words[0] not in ("UNITS", "CORE", "MASTER"):
                continue
            if words[0] == "UNITS" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "CORE" and len(words) == 5:
                core = [int(word) for word in words[1:]]
            elif words[0] == "MASTER" and len(words) == 6:
                self.masters.append((words[1], words[2], int(words[3]), int(words[4]), int(words[5])))
            else:
                raise MissingInput(f"unparsed line from {odb}: {line}")
        if units is None or core is None or not self.masters:
            raise MissingInput(f"{odb} gave no core area or no instances")
        self.units = units
        self.core_um2 = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        if self.core_um2 <= 0:
            raise MissingInput(f"{odb} has an empty core")

    def cells(self):
        return [master for master in self.masters if master[1] in COUNTED_CLASSES]

    def cell_count(self):
        return sum(master[4] for master in self.cells())

    def hold_count(self):
        return sum(master[4] for master in self.cells() if master[0].startswith(HOLD_DELAY_PREFIX))

    def slvt_count(self):
        return sum(master[4] for master in self.cells() if master[0].endswith("_SL"))

    def excluded(self):
        counts = {}
        for name, kind, _, _, count in self.masters:
            if kind not in COUNTED_CLASSES:
                counts[kind] = counts.get(kind, 0) + count
        return counts

    def copies(self, master_name):
        return sum(master[4] for master in self.masters if master[0] == master_name)

    def utilization_pct(self):
        """Cells and macros over the core, without taps, end caps, fill and decaps."""
        used = sum(width * height * count for name, kind, width, height, count in self.masters
                   if kind not in ("CORE_WELLTAP", "CORE_SPACER") and not kind.startswith("ENDCAP"))
        return 100.0 * used / self.units ** 2 / self.core_um2


KIND_WORDS = {"BLOCK": "macros", "CORE_WELLTAP": "taps", "CORE_SPACER": "fill and decaps"}


def excluded_words(survey, hold=False):
    parts = [f"{count:,} {KIND_WORDS.get(kind, kind)}" for kind, count in sorted(survey.excluded().items())]
    if hold and survey.hold_count():
        parts.insert(0, f"{survey.hold_count():,} hold delay cells")
    return ", ".join(parts) or "nothing"


# ----------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------

def read_report(folder):
    path = Path(ROOT, folder, "report.json")
    if not path.is_file():
        raise MissingInput(f"{folder}/report.json is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise MissingInput(f"{folder}/report.json cannot be read: {error}")


def rail_drops(folder):
    """{supply net: static drop in % of the supply} from the ir check."""
    report = read_report(folder)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise MissingInput(f"{folder}/report.json has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"^(-?[\d.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if not match:
            raise MissingInput(f"{folder}: ir item {item.get('name')} gives no drop: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise MissingInput(f"{folder}/report.json has no drop/ items under ir")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise MissingInput(f"{folder}/report.json has no ir_drop_pct figure")
    if abs(figure - max(drops.values())) > 1e-3 * max(1.0, figure):
        raise MissingInput(f"{folder}: ir_drop_pct {figure} is not the worst rail {max(drops.values())}")
    return drops


# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

def clock_survey(design, netlists, spefs, sdc, corner):
    for path in netlists + [spef for _, spef in spefs] + [sdc]:
        need_file(path)
    environment = {
        "TARGETS_CORNER": corner,
        "TARGETS_DESIGN": design,
        "TARGETS_NETLISTS": " ".join(netlists),
        "TARGETS_SPEF": " ".join(f"{{{path}}} {spef}" for path, spef in spefs),
        "TARGETS_SDC": sdc,
    }
    output = run_tool(["sta", "-no_splash", "-threads", "4", "-exit"], SURVEY_CLOCKS, environment,
                      f"sta clock survey of {design}")
    clocks, latencies, unannotated = [], {}, None
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] not in ("DEFINED", "LATENCY", "UNANNOTATED"):
            continue
        if words[0] == "DEFINED" and len(words) == 2:
            clocks.append(words[1])
        elif words[0] == "UNANNOTATED" and len(words) == 2:
            unannotated = int(words[1])
        elif words[0] == "LATENCY" and len(words) == 7:
            latencies[(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]), float(words[6]))
        else:
            raise MissingInput(f"unparsed line from the clock survey of {design}: {line}")
    if unannotated is None or not clocks:
        raise MissingInput(f"the clock survey of {design} gave no annotation count or no clock")
    return clocks, latencies, unannotated


def clock_rows(table, level, clocks, latencies, unannotated, part, source):
    if unannotated:
        table.error(f"{level} clock skew and insertion delay", "none stated",
                    f"{unannotated} drivers without parasitics; {source}")
        return
    for clock in clocks:
        key = (clock, part)
        if key not in latencies:
            table.error(f"{level} {clock} skew", "none stated", f"no register clock pin of {clock} found")
            continue
        count, low, high, mean = latencies[key]
        table.report(f"{level} {clock} skew ({count:,} sinks)", high - low, " ps", source)
        table.report(f"{level} {clock} insertion delay (mean)", mean, " ps", source)
        table.report(f"{level} {clock} insertion delay (max)", high, " ps", source)


# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure")
    parser.add_argument("--top-signoff", default="build/signoff/cfm_top")
    parser.add_argument("--slice-signoff", default="build/signoff/cfm_slice")
    parser.add_argument("--top-build", default="build/cfm_top")
    parser.add_argument("--slice-build", default="build/cfm_slice")
    parser.add_argument("--start-stage", default="2_floorplan", help="database of the starting utilization")
    parser.add_argument("--place-stage", default="5_place", help="database of the placed counts")
    parser.add_argument("--final-stage", default="8_final", help="database of the final counts")
    parser.add_argument("--corner", default="SS", help="corner of the clock survey")
    parser.add_argument("--top-sdc", default="constraints/cfm_top/func.sdc")
    parser.add_argument("--slice-sdc", default="constraints/cfm_slice/func.sdc")
    arguments = parser.parse_args()
    table = Table()

    # Utilization
    slice_start = Path(arguments.slice_build, arguments.start_stage + ".odb")
    goal = (f"{START_UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT:g}% to "
            f"{START_UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT:g}%")
    try:
        value = Survey(slice_start).utilization_pct()
        table.judge("cfm_slice starting utilization", goal, value, "%",
                    abs(value - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, str(slice_start))
    except MissingInput as error:
        table.error("cfm_slice starting utilization", goal, str(error))

    surveys = {}
    for level, folder in (("cfm_slice", arguments.slice_build), ("cfm_top", arguments.top_build)):
        final = Path(folder, arguments.final_stage + ".odb")
        try:
            surveys[level] = Survey(final)
        except MissingInput as error:
            surveys[level] = error
    slice_final = surveys["cfm_slice"]
    if isinstance(slice_final, Survey):
        table.report("cfm_slice final utilization", slice_final.utilization_pct(), "%", slice_final.source)
    else:
        table.error("cfm_slice final utilization", "none stated", str(slice_final))

    # Cells against the plan, hold delay cells apart
    for level, folder in (("cfm_slice", arguments.slice_build), ("cfm_top", arguments.top_build)):
        plan = CELL_PLAN[level]
        own = " (own)" if level == "cfm_top" else ""
        what = f"{level} cells at placement{own}"
        limit = plan["placed"] * (1 + CELL_PLAN_MARGIN_PCT / 100)
        goal = f"<= {plan['placed']:,} + {CELL_PLAN_MARGIN_PCT:g}% (requirements' {plan['estimate']:,})"
        try:
            placed = Survey(Path(folder, arguments.place_stage + ".odb"))
            count = placed.cell_count() - placed.hold_count()
            table.judge(what, goal, count, "", count <= limit,
                        f"{placed.source}; not counted: {excluded_words(placed, hold=True)}", digits=0)
        except MissingInput as error:
            table.error(what, goal, str(error))

        survey = surveys[level]
        what = f"{level} cells after the tree{own}"
        limit = plan["final"] * (1 + CELL_PLAN_MARGIN_PCT / 100)
        goal = f"<= {plan['final']:,} + {CELL_PLAN_MARGIN_PCT:g}% (requirements' {plan['estimate']:,})"
        if isinstance(survey, Survey):
            count = survey.cell_count() - survey.hold_count()
            table.judge(what, goal, count, "", count <= limit,
                        f"{survey.source}; not counted: {excluded_words(survey, hold=True)}", digits=0)
            table.report(f"{level} hold delay cells{own}", survey.hold_count(), "",
                         f"{survey.source}; {HOLD_DELAY_PREFIX}* masters, counted apart", digits=0)
        else:
            table.error(what, goal, str(survey))

    # Threshold voltage
    goal = f"<= {SLVT_SHARE_PCT:g}%"
    for level in ("cfm_slice", "cfm_top"):
        survey = surveys[level]
        if isinstance(survey, Survey):
            share = 100.0 * survey.slvt_count() / max(survey.cell_count(), 1)
            table.judge(f"{level} SLVT share", goal, share, "%", share <= SLVT_SHARE_PCT,
                        f"{survey.source}; {survey.slvt_count():,} of {survey.cell_count():,} cells")
        else:
            table.error(f"{level} SLVT share", goal, str(survey))
    if all(isinstance(survey, Survey) for survey in surveys.values()):
        copies = surveys["cfm_top"].copies("cfm_slice")
        if copies != SLICE_COPIES:
            table.error("overall SLVT share", goal, f"the top holds {copies} cfm_slice copies, not {SLICE_COPIES}")
        else:
            slvt = copies * surveys["cfm_slice"].slvt_count() + surveys["cfm_top"].slvt_count()
            cells = copies * surveys["cfm_slice"].cell_count() + surveys["cfm_top"].cell_count()
            share = 100.0 * slvt / cells
            table.judge("overall SLVT share", goal, share, "%", share <= SLVT_SHARE_PCT,
                        f"{copies} slices and the top; {slvt:,} of {cells:,} cells")
    else:
        table.error("overall SLVT share", goal, "needs both final databases")

    # Clock trees
    top_netlist = f"{arguments.top_signoff}/layout/final.v"
    slice_netlist = f"{arguments.slice_signoff}/layout/final.v"
    top_spef = f"{arguments.top_signoff}/parasitics/{arguments.corner}.spef"
    slice_spef = f"{arguments.slice_signoff}/parasitics/{arguments.corner}.spef"
    try:
        clocks, latencies, unannotated = clock_survey("cfm_slice", [slice_netlist], [("", slice_spef)],
                                                      arguments.slice_sdc, arguments.corner)
        clock_rows(table, "cfm_slice", clocks, latencies, unannotated, "all",
                   f"sta at {arguments.corner} on {arguments.slice_signoff}, {arguments.slice_sdc}")
    except MissingInput as error:
        table.error("cfm_slice clock skew and insertion delay", "none stated", str(error))
    try:
        spefs = [("", top_spef)] + [(f"u_slice_{index}", slice_spef) for index in range(SLICE_COPIES)]
        clocks, latencies, unannotated = clock_survey("cfm_top", [top_netlist, slice_netlist], spefs,
                                                      arguments.top_sdc, arguments.corner)
        source = f"sta at {arguments.corner} on {arguments.top_signoff} with the slices, {arguments.top_sdc}"
        clock_rows(table, "cfm_top", clocks, latencies, unannotated, "own", source + ", top registers")
        shared = [clock for clock in clocks if (clock, "slices") in latencies]
        clock_rows(table, "flat", shared, latencies, unannotated, "all", source + ", every register")
    except MissingInput as error:
        table.error("cfm_top clock skew and insertion delay", "none stated", str(error))

    # Static IR drop, summed over the levels at 1.25 times the workload power
    goal = f"<= {IR_DROP_PCT:g}%"
    try:
        top_drops = rail_drops(arguments.top_signoff)
        slice_drops = rail_drops(arguments.slice_signoff)
        if set(top_drops) != set(slice_drops):
            raise MissingInput(f"the levels name different rails: {sorted(top_drops)} and {sorted(slice_drops)}")
        for rail in sorted(top_drops):
            value = IR_POWER_SCALE * (top_drops[rail] + slice_drops[rail])
            table.judge(f"IR drop {rail}, both levels x{IR_POWER_SCALE:g}", goal, value, "%", value <= IR_DROP_PCT,
                        f"ir drop/{rail}: top {top_drops[rail]:.3g}%, slice {slice_drops[rail]:.3g}%", digits=2)
    except MissingInput as error:
        table.error("IR drop, both levels", goal, str(error))

    table.print()
    failed = table.failed()
    if failed:
        names = ", ".join(row[0] for row in failed)
        print(f"targets: FAIL, {len(failed)} of {len(table.rows)} rows missed or not measured: {names}")
        return 1
    print(f"targets: PASS, {len(table.rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
