#!/usr/bin/env python3
"""Synthesize RTL modules one at a time and time them at the slow corner."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBS = sorted((PDK / "sg13g2_sram" / "lib").glob("RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ADDER_MAP = FLOW_HOME / "platforms" / "common" / "lcu_kogge_stone.v"

# Map with Booth multipliers and the area script: on the 18x18 lane this was both
# faster and smaller than the speed script, which pads every net with buffers.
ABC_SCRIPT = FLOW_HOME / "scripts" / "abc_area.script"
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]

PERIOD_NS = 7.5
UNCERTAINTY_NS = 0.25
DERATE = 1.05


def rtl_files(rtl):
    files = sorted(rtl.glob("*.sv"))
    package = rtl / "sws_pkg.sv"
    files.remove(package)
    return [package] + files


def run(command, log):
    print(f"unit_synth: {' '.join(str(c) for c in command[:2])} ... > {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"unit_synth: {command[0]} failed, see {log}")


def synthesize(module, work, rtl, abc_delay_ns, abc_script, generic_abc=True):
    netlist = work / f"{module}.v"
    constraints = work / "abc.constr"
    constraints.write_text("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    liberty_reads = [f"read_liberty -lib {lib}" for lib in [STDCELL_LIB] + SRAM_LIBS]
    script = "\n".join(liberty_reads + [
        "read_slang --ignore-assertions --top {} {}".format(module, " ".join(str(f) for f in rtl_files(rtl))),
        f"hierarchy -check -top {module}",
        f"synth -flatten -booth -top {module} -extra-map {ADDER_MAP}" + ("" if generic_abc else " -noabc"),
        f"dfflibmap -liberty {STDCELL_LIB} {dont_use}",
        f"abc -script {abc_script} -liberty {STDCELL_LIB} {dont_use} -constr {constraints} -D {int(abc_delay_ns * 1000)}",
        "setundef -zero",
        "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
        "opt_clean -purge",
        "autoname t:*dfrbp*",
        f"tee -o {work / 'stat.txt'} stat -liberty {STDCELL_LIB}",
        f"write_verilog -noattr -noexpr {netlist}",
    ]) + "\n"
    (work / "synth.ys").write_text(script)
    run(["yosys", "-q", "-s", str(work / "synth.ys")], work / "yosys.log")
    return netlist


def time_netlist(module, netlist, work):
    report = work / "sta.rpt"
    sram_reads = "\n".join(f"read_liberty {lib}" for lib in SRAM_LIBS)
    script = f"""read_liberty {STDCELL_LIB}
{sram_reads}
read_verilog {netlist}
link_design {module}
create_clock -name clk -period {PERIOD_NS} [get_ports clk]
set_clock_uncertainty {UNCERTAINTY_NS} [get_clocks clk]
set_timing_derate -late {DERATE}
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full -digits 3 > {report}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3 >> {report}
report_wns -digits 3 >> {report}
report_tns -digits 3 >> {report}
exit
"""
    (work / "sta.tcl").write_text(script)
    run(["sta", "-no_init", "-exit", str(work / "sta.tcl")], work / "sta.log")
    return report.read_text()


def summarize(module, stat, timing, abc_delay_ns):
    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", stat, re.M)
    area = re.search(r"Chip area for (?:top )?module.*?:\s*([\d.]+)", stat)
    paths = []
    for section in timing.split("Startpoint:")[1:]:
        arrival = re.search(r"([-\d.]+)\s+data arrival time", section)
        slack = re.search(r"([-\d.]+)\s+slack", section)
        if not arrival or not slack:
            continue
        start = section.split("\n")[0].strip()
        end = re.search(r"Endpoint:\s*(\S+)", section).group(1)
        check = "setup" if "library setup time" in section else "other"
        paths.append((float(slack.group(1)), arrival.group(1), start, end, check))
    if not paths:
        sys.exit("unit_synth: no timed path in the STA report")
    lines = [f"module {module}",
             f"clock {PERIOD_NS} ns, ABC target {abc_delay_ns} ns, uncertainty {UNCERTAINTY_NS} ns, late derate {DERATE}, slow corner",
             f"cells {cells.group(1) if cells else 'unknown'}",
             f"area_um2 {area.group(1) if area else 'unknown'}"]
    setup = sorted(p for p in paths if p[4] == "setup")
    register = [p for p in setup if "input port" not in p[2]]
    for name, group in [("worst_setup", setup), ("worst_reg_to_reg", register)]:
        if group:
            slack, arrival, start, end, _ = group[0]
            lines.append(f"{name} delay_ns {arrival} slack_ns {slack:.3f} from {start.split()[0]} to {end}")
        else:
            lines.append(f"{name} none")
    wns = re.search(r"^wns\s+(?:max\s+)?([-\d.]+)", timing, re.M)
    lines.append(f"wns_ns {wns.group(1) if wns else 'unknown'}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("modules", nargs="+", metavar="MODULE")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "rtl" / "unit_synth")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--abc-delay", type=float, default=PERIOD_NS, metavar="NS",
                        help="delay target that ABC maps for (default: the clock period)")
    parser.add_argument("--abc-script", type=Path, default=ABC_SCRIPT, metavar="FILE",
                        help="ABC script (default: the flow's area script)")
    parser.add_argument("--no-generic-abc", action="store_true",
                        help="leave out the generic ABC pass of Yosys's synth, which re-maps the adders")
    args = parser.parse_args()
    out = args.out.resolve()
    for module in args.modules:
        work = out / module
        work.mkdir(parents=True, exist_ok=True)
        print(f"unit_synth: {module}", flush=True)
        netlist = synthesize(module, work, args.rtl.resolve(), args.abc_delay, args.abc_script,
                             not args.no_generic_abc)
        timing = time_netlist(module, netlist, work)
        summary = summarize(module, (work / "stat.txt").read_text(), timing, args.abc_delay)
        (out / f"{module}.txt").write_text(summary)
        print(summary, end="", flush=True)


if __name__ == "__main__":
    main()
