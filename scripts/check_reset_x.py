import argparse
import json
import os
import shlex
import subprocess

from cell_models import write_cell_models
from layout import CheckError, Lef, kit_lefs, need_file, run

CONTROL_OUTPUTS = ("pred_ready", "src_ready", "dec_valid", "scan_out", "reg_ack")


def rtl_files(design_path):
    with open(need_file(design_path)) as text:
        design = json.load(text)
    files = [need_file(path) for path in design.get("files") or []]
    if not files:
        raise CheckError(f"{design_path} lists no RTL")
    return files, design.get("inc") or []


def simulate(report, arguments, view, sources, includes):
    folder = os.path.abspath(os.path.join(arguments.work, view))
    os.makedirs(folder, exist_ok=True)
    lef = Lef(kit_lefs(arguments.platform))
    files = [write_cell_models(arguments.platform, lef, folder)]
    files += [need_file(path) for path in arguments.model] + sources + [need_file(arguments.testbench)]
    file_list = os.path.join(folder, "reset_x.f")
    with open(file_list, "w") as out:
        out.writelines(f"-I {os.path.abspath(path)}\n" for path in includes)
        out.writelines(f"{os.path.abspath(path)}\n" for path in files)
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "reset_x_tb"]
    log_path = os.path.join(folder, "reset_x.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    with open(log_path) as log:
        lines = [line.split() for line in log if line.startswith("XCHECK ")]
    counts = {words[1]: (int(words[3]), int(words[5]), words[7]) for words in lines
              if len(words) == 8 and words[2] == "checked"}
    name = f"reset_x_{view}"
    if result.returncode != 0 or ["XCHECK", "DONE"] not in lines or set(counts) != set(CONTROL_OUTPUTS):
        report.check(name, False, f"the simulation did not finish (exit {result.returncode}), see {log_path}")
        return
    unknown = [output for output, (checked, count, _) in counts.items() if count or not checked]
    for output, (checked, count, _) in counts.items():
        report.figure(f"{view}_{output}_unknown_cycles", count)
    acknowledged = next((words[3] for words in lines if words[1] == "access"), "0")
    report.figure(f"{view}_status_read_acknowledged", acknowledged)
    if unknown:
        reason = "unknown after reset: " + ", ".join(
            f"{output} from {counts[output][2]} ns" for output in unknown)
    else:
        reason = "no control output is unknown in any cycle after both resets end"
    report.check(name, not unknown, reason)


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--design")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(__file__), "reset_x_tb.sv"))
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    if not arguments.simulator.strip():
        raise CheckError("no simulator command given")
    if not arguments.netlist and not arguments.design:
        raise CheckError("give a netlist, the design description or both")

    views = []
    if arguments.design:
        views.append(("rtl", lambda: rtl_files(arguments.design)))
    if arguments.netlist:
        views.append(("netlist", lambda: ([need_file(arguments.netlist)], [])))
    for view, sources in views:
        try:
            files, includes = sources()
            simulate(report, arguments, view, files, includes)
        except (CheckError, OSError, ValueError, subprocess.SubprocessError) as error:
            report.check(f"reset_x_{view}", False, f"could not run: {error}")


if __name__ == "__main__":
    run("reset_x", main)
