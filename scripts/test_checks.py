#!/usr/bin/env python3
# ===========================================================================
# test_checks.py -- the project's own checks run on their bad inputs
# ===========================================================================

import argparse
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def script(name):
    return [sys.executable, os.path.join(ROOT, "scripts", name)]


def case(*parts):
    return os.path.join(CASES, *parts)


# The layout command sets its own environment with env, so a case's settings
# replace its assignments rather than going before them
def with_environment(command, settings):
    words = shlex.split(command)
    if words[:1] != ["env"]:
        words = ["env"] + words
    end = 1
    while end < len(words) and "=" in words[end] and not words[end].startswith("-"):
        end += 1
    kept = [word for word in words[1:end] if word.split("=", 1)[0] not in settings]
    return ["env"] + kept + ["%s=%s" % item for item in settings.items()] + words[end:]


def main():
    parser = argparse.ArgumentParser(description="Run each of the project's own checks on its bad case.")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final layout, for the IR, clock report and pin group cases")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--saif", required=True, help="full-load activity of that layout")
    parser.add_argument("--sources", help="bumps of that layout (default: power_sources.toml beside the DEF)")
    parser.add_argument("--layout-run", help="command that runs a layout script on that layout (LAYOUT_RUN of the "
                        "make include); the clock report case fails without it")
    options = parser.parse_args()
    for name in ("out", "def_file", "spef", "saif", "sources"):
        if getattr(options, name):
            setattr(options, name, os.path.abspath(getattr(options, name)))
    sources = options.sources or os.path.join(os.path.dirname(options.def_file), "power_sources.toml")
    out = lambda name: os.path.join(options.out, name)

    # The clock report writes beside the layout, so it reads the final
    # database and SPEF through links in a folder of its own
    layout = os.path.dirname(options.def_file)
    clock_build = out("clock_report")
    os.makedirs(clock_build, exist_ok=True)
    for name in ("6_final.odb", "6_final_ss.spef", "6_final_tt.spef", "6_final_ff.spef"):
        link = os.path.join(clock_build, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(layout, name), link)
    if options.layout_run:
        clock_report = with_environment(options.layout_run, {
            "FLOW_BUILD": clock_build, "CLOCK_CORNERS": "ss",
            "SDC_FUNC": case("clock_report", "func_without_ctrl_clk.sdc")}) + [
            os.path.join(ROOT, "scripts", "report_clock_tree.tcl")]
        clock_slew = with_environment(options.layout_run, {
            "FLOW_BUILD": clock_build, "CLOCK_SLEW_LIMIT": "30"}) + [
            os.path.join(ROOT, "scripts", "clock_slew.tcl")]
    else:
        clock_report = None
        clock_slew = None

    # Name, command, exit codes that count as failing, lines that must appear
    cases = [
        ("scan_shift", script("scan_shift.py") + [
            "--netlist", case("scan_shift", "bad_netlist.v"), "--chains", case("scan_shift", "bad_chains.txt"),
            "--out", out("scan_shift"), "--simulator", options.simulator],
         [1], ["MISS  CHAIN 3 length 2 parity 0:", "MISS  CHAIN 5 length 2 parity 0:", "14 of 16 chains shift"]),
        ("x_after_reset", script("x_after_reset.py") + [
            "--netlist", case("x_after_reset", "bad_design.v"), "--out", out("x_after_reset"),
            "--simulator", options.simulator],
         [1], ["MISS  UNKNOWN axil_arready first at"]),
        ("workload_activity", script("workload_activity.py") + [
            "--netlist", case("workload_activity", "stub_netlist.v"), "--out", out("workload_activity"),
            "--simulator", options.simulator, "--activity", options.activity, "--runs", "workload_idle"],
         [1], ["MISS  workload_idle: the netlist run prints"]),
        ("workload_power", script("workload_power.py") + [
            "--netlist", case("workload_power", "netlist.v"), "--spef", case("workload_power", "netlist.spef"),
            "--sdc", case("workload_power", "netlist.sdc"), "--activity", case("workload_power"),
            "--out", out("workload_power")],
         [1], ["MISS  quarter load power is", "MISS  idle load power is"]),
        ("gated_flops", script("gated_flops.py") + [case("gated_flops", "bad_netlist.v")],
         [1], ["MISS  25.0% of flops behind a functional clock gate",
               "MISS  1 flops are clocked from gate_and", "1 gates with a constant enable"]),
        ("sram_idle", script("sram_idle.py") + [
            "--netlist", case("sram_idle", "bad_netlist.v"), "--saif", case("sram_idle", "bad_idle.saif")],
         [1], ["MISS  u_bank.gen_ram[1].u_ram/ce_in is high", "MISS  u_table.u_regfile/wen_in is high for 0 ps and unknown",
               "MISS  u_table.u_regfile/wclk toggles 188 times", "1 of 3 macros never enabled or clocked"]),
        ("slvt_share", script("slvt_share.py") + [case("slvt_share", "bad_netlist.v")],
         [1], ["MISS  66.7% of cells are SLVT"]),
        ("utilization", script("utilization.py") + [case("utilization", "bad.def")],
         [2], ["master NOT_A_CELL_ASAP7_75t_R of unknown is not in the LEF"]),
        ("utilization_target", script("utilization.py") + [case("utilization", "low.def")],
         [1], ["FAIL  utilization (low.def): 0.52% of a 8.5 um2 core, target 54% within 0.2 points"]),
        ("ir_drop", script("ir_drop.py") + [
            "--def", options.def_file, "--spef", options.spef, "--saif", options.saif,
            "--sources", case("ir_drop", "corner_sources.toml"), "--out", out("ir_drop")],
         [1], ["MISS  VDD drops", "MISS  VSS drops"]),
        ("ir_drop_point_sources", script("ir_drop.py") + [
            "--def", options.def_file, "--spef", options.spef, "--saif", options.saif,
            "--sources", sources, "--source-size", "0.1", "--out", out("ir_drop_point_sources")],
         [2], ["bumps feed no current"]),
        ("clock_report", clock_report,
         [1], ["707 register clock pins have no functional clock"]),
        ("clock_slew", clock_slew,
         [1], ["FAIL  clock slew:", "over 30.0 ps"]),
        ("pin_groups", script("pin_groups.py") + [case("pin_groups", "bad.def")],
         [1], ["pin rx_tdata[1] lies 5.042 um inside the die"]),
        ("pin_groups_good", script("pin_groups.py") + [case("pin_groups", "good.def")],
         [0], ["west   rx_ receive stream                   2    20.016    19.008  M4 M6",
               "VDD  M9  vertical    1 straps, width 2.000 um, from 2.000 to 28.000 um, centres 10.000"]),
        ("pin_groups_layout", script("pin_groups.py") + [options.def_file],
         [0], ["Supply straps on M8 and M9"]),
    ]

    failures = 0
    for name, command, codes, texts in cases:
        if command is None:
            failures += 1
            print("TEST FAIL  %s cannot run: no --layout-run given" % name)
            continue
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        lines = result.stdout.splitlines() + result.stderr.splitlines()
        missing = [text for text in texts if not any(text in line for line in lines)]
        passed = result.returncode in codes and not missing
        failures += not passed
        print("TEST %s  %s (exit %d)" % ("PASS" if passed else "FAIL", name, result.returncode))
        if not passed:
            for line in lines[-10:] + result.stderr.splitlines()[-5:]:
                print("      | " + line)
            for text in missing:
                print("      not reported: " + text)
    print("TEST %s  %d of %d cases gave the expected result" % ("FAIL" if failures else "PASS",
                                                                  len(cases) - failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
