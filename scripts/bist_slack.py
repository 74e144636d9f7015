#!/usr/bin/env python3
"""Setup slack of the MBIST distribution at the slow corner, in every clk mode.

In bist and tap every group but the engine's direct one needs a path of at
least the limit. In func the collars are gated off (bist_active held at 0),
so there every group must be empty."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

MIN_SLACK_NS = 2.5
MODES = ["func", "bist", "tap"]
TIMEOUT_S = 1800

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Each group is a start set and an end set. A group with no path fails, so a
# renamed register cannot pass unseen. The engine must reach no BIST pin
# except through a collar, so that group must be empty.
SESSION = r"""
foreach lib $libs { read_liberty $lib }
read_db $odb

# Extracted parasitics on a routed database, or placement estimates with
# ideal clocks on one without a tree
if { $spef ne "" } {
  set ::clock_tree_built 1
  foreach sdc $sdcs { read_sdc $sdc }
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts "PARASITICS spef"
} else {
  foreach sdc $sdcs { read_sdc $sdc }
  source $setrc
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# Register groups by instance name
set engine {}
set fail_flags {}
set collar {}
set mismatch {}
set capture {}
set bist_pins {}
set collar_count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [string match RM_IHPSG13_1P_* [$master getName]] } {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [string match A_BIST_* $pin] && $pin ne "A_BIST_CLK" && [$iterm getNet] ne "NULL" } {
        lappend bist_pins [sta::find_pin [$iterm getName]]
      }
    }
    continue
  }
  if { ![$master isSequential] } continue
  # A clock gate's latch is no register of a group (each collar has one
  # since the RTL freeze of release 1.3)
  if { [string match *lgcp* [$master getName]] } continue
  set cell [sta::find_instance $name]
  if { [regexp {[./]u_mbist[./]} $name] } {
    lappend engine $cell
    if { [regexp {[./]u_mbist[./]fail} $name] } { lappend fail_flags $cell }
  } elseif { [regexp {(g_bank\\\[\d\\\]|u_mem[01])[./](?:u_sram[./])?u_collar[./]} $name -> wrapper] } {
    lappend collar $cell
    dict incr collar_count $wrapper
    if { [regexp {[./]u_collar[./]mismatch} $name] } { lappend mismatch $cell }
  } elseif { [regexp {[./](u_sram|u_mem[01])[./]rdata_q} $name] } {
    lappend capture $cell
  }
}
dict for {wrapper count} $collar_count { puts "COLLAR $wrapper $count" }
puts "COUNT engine [llength $engine] fail [llength $fail_flags] collar [llength $collar] mismatch [llength $mismatch] capture [llength $capture] pins [llength $bist_pins]"

proc worst { name from to } {
  if { [llength $from] == 0 || [llength $to] == 0 } {
    puts "GROUP $name none"
    return
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "GROUP $name none"
    return
  }
  # One path comes back for each path group, the A_BIST_EN bound's among them
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [get_property $worst slack] } { set worst $path }
  }
  set slack [get_property $worst slack]
  puts "GROUP $name [format %.3f $slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
}

report_worst_slack -max -digits 3
worst command $engine $collar
worst pins $collar $bist_pins
worst direct $engine $bist_pins
worst compare $capture $mismatch
worst result $mismatch $fail_flags
puts "DONE"
"""

# Registers of each collar: the six macro controls (11 or 9 address bits),
# two read and two data delays, and the mismatch
COLLAR_REGISTERS = {f"g_bank\\[{m}\\]": 21 for m in range(8)}
COLLAR_REGISTERS.update({"u_mem0": 19, "u_mem1": 19})

GROUPS = {
    "command": "engine to collars",
    "pins": "collars to BIST pins",
    "direct": "engine to BIST pins, not through a collar",
    "compare": "capture registers to collar mismatch",
    "result": "collar mismatch to fail flags",
}


# Groups that must have no path in a mode. In func the collar clock gates
# are held shut by the bist_active case analysis (the specification's clock
# gating section: collars are clocked only in a BIST run), so no path starts
# or ends at a collar register there, and a path found means a collar is
# clocked outside a BIST run. The engine reaches no BIST pin but through a
# collar in any mode.
EMPTY_GROUPS = {"func": {"command", "pins", "compare", "result", "direct"}}
DEFAULT_EMPTY = {"direct"}


def fail(message):
    print(f"BIST SLACK FAIL: {message}")
    sys.exit(1)


def mode_sdcs(config, mode):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    for entry in settings.get("mode", []):
        if entry.get("name") == mode:
            return [os.path.join(ROOT, path) for path in entry["sdc"]]
    fail(f"no mode {mode} in {config}")


def run_mode(args, mode, libs):
    sdcs = mode_sdcs(args.config, mode)
    for path in sdcs:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    def tcl_list(items):
        return " ".join("{" + item + "}" for item in items)

    header = (f"set libs [list {tcl_list(os.path.abspath(lib) for lib in libs)}]\n"
              f"set sdcs [list {tcl_list(sdcs)}]\n"
              f"set odb {{{os.path.abspath(args.odb)}}}\n"
              f"set spef {{{os.path.abspath(args.spef) if args.spef else ''}}}\n"
              f"set setrc {{{os.path.join(PLATFORM, 'setRC.tcl')}}}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(header + SESSION)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 script.name], capture_output=True, text=True, timeout=TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {TIMEOUT_S} s in mode {mode}")
    except FileNotFoundError:
        fail("openroad not found")
    finally:
        os.unlink(script.name)

    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors or "DONE" not in result.stdout:
        print("\n".join(output.splitlines()[-20:]))
        fail(f"openroad stopped in mode {mode} (exit {result.returncode})")

    counts = ""
    groups = {}
    collars = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "COLLAR" and len(fields) == 3 and fields[2].isdigit():
            collars[fields[1]] = int(fields[2])
        elif fields[0] == "COUNT":
            counts = " ".join(fields[1:])
        elif fields[0] == "GROUP":
            if len(fields) == 3 and fields[2] == "none":
                groups[fields[1]] = None
            elif len(fields) == 5:
                try:
                    groups[fields[1]] = (float(fields[2]), fields[3], fields[4])
                except ValueError:
                    fail(f"unparsed line: {line}")
            else:
                fail(f"unparsed line: {line}")
    if set(groups) != set(GROUPS):
        fail(f"mode {mode}: groups {sorted(groups)} read, not {sorted(GROUPS)}")
    return counts, groups, collars


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", default="", help="slow-corner parasitics; placement estimates without")
    parser.add_argument("--build", default="build/flow", help="flow build folder with lib/")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "nardoo.toml"))
    parser.add_argument("--min-slack", type=float, default=MIN_SLACK_NS)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    libs = [os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
            os.path.join(PLATFORM, "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib")]
    libs += [os.path.join(args.build, "lib", f"{name}_slow_1p08V_125C.lib") for name in SRAMS]
    for path in libs + [args.odb] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    failures = []
    parasitics = os.path.basename(args.spef) if args.spef else "placement estimate"
    print(f"bist_slack: {os.path.basename(args.odb)}, slow corner, {parasitics}, "
          f"limit {args.min_slack} ns")
    for mode in MODES:
        counts, groups, collars = run_mode(args, mode, libs)
        print(f"  {mode}: {counts}")
        if collars != COLLAR_REGISTERS:
            failures.append(f"{mode}: collar registers {collars}, not {COLLAR_REGISTERS}")
        empty = EMPTY_GROUPS.get(mode, DEFAULT_EMPTY)
        for name, title in GROUPS.items():
            found = groups[name]
            if found is None:
                print(f"    {title}: no path" + (" (none expected)" if name in empty else ""))
                if name not in empty:
                    failures.append(f"{mode}: no path {title}")
                continue
            slack, start, end = found
            print(f"    {title}: {slack:+.3f} ns, {start} to {end}")
            if name in empty:
                failures.append(f"{mode}: a path {title}, {start} to {end}, where none is expected")
            elif slack < args.min_slack:
                failures.append(f"{mode}: {title} at {slack:+.3f} ns")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(f"{len(failures)} of the groups")
    print("BIST SLACK PASS")


if __name__ == "__main__":
    main()
