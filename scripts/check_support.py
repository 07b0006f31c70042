import json
import os
import re
import shutil
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def read_design(path):
    path = ROOT / path
    if not path.is_file():
        raise CheckError(f"no design file {path}")
    try:
        design = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path.name} is not JSON: {error}")
    for key in ("top", "files"):
        if key not in design:
            raise CheckError(f"{path.name} has no {key!r}")
    design["path"] = path
    return design


def design_sources(design):
    files = [ROOT / name for name in design["files"]]
    if not files:
        raise CheckError(f"{design['path'].name} names no RTL files")
    sources = sorted((ROOT / "rtl" / "models").glob("*.v")) + files
    missing = [str(path.relative_to(ROOT)) for path in sources if not path.is_file()]
    if missing:
        raise CheckError("missing RTL files: " + " ".join(missing))
    return sources


# ports of the top that the reset and latency benches drive or watch; the shot ports come once per lane
BENCH_PORTS = {
    "clk_core": "input", "clk_ring": "input", "rst_core_n": "input", "rst_ring_n": "input",
    "s_fig_tdata": "input", "s_fig_tuser": "input", "s_fig_tlast": "input", "s_fig_tvalid": "input",
    "s_fig_tready": "output",
    "ring_di": "input", "ring_shift": "input", "ring_update": "input", "ring_capture": "input",
    "ring_do": "output",
    "scan_in": "input", "scan_en": "input", "scan_out": "output",
}
SHOT_PORTS = {"data": "output", "valid": "output", "ready": "input"}
PORT = re.compile(r"^\s*(input|output|inout)\b[^;,()]*?(\w+)\s*,?\s*(?://.*)?$", re.MULTILINE)


def top_ports(design):
    top = design["top"]
    for path in design_sources(design):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        header = re.search(rf"^module\s+{re.escape(top)}\b(.*?)\);", text, re.S | re.M)
        if header:
            break
    else:
        raise CheckError(f"no RTL file of {design['path'].name} declares module {top}")
    ports = {name: direction for direction, name in PORT.findall(header.group(1))}
    if not ports:
        raise CheckError(f"no ports read from the header of {top} in {path.relative_to(ROOT)}")
    return ports


# The bench instance is written from the top's own port list, so that one bench serves every level.
# A port that the benches do not know fails the check rather than being left open.
def write_bench_instance(design, build):
    top = design["top"]
    ports = top_ports(design)
    lanes = 0
    while f"m_shot{lanes}_valid" in ports:
        lanes += 1
    if lanes == 0:
        raise CheckError(f"{top} has no shot port m_shot0_valid")
    expected = dict(BENCH_PORTS)
    for lane in range(lanes):
        expected.update({f"m_shot{lane}_{name}": direction for name, direction in SHOT_PORTS.items()})
    unknown = sorted(set(ports) - set(expected))
    missing = sorted(set(expected) - set(ports))
    wrong = sorted(name for name in set(ports) & set(expected) if ports[name] != expected[name])
    if unknown or missing or wrong:
        raise CheckError(f"the ports of {top} differ from the benches': unknown {' '.join(unknown) or 'none'}, "
                         f"missing {' '.join(missing) or 'none'}, direction {' '.join(wrong) or 'none'}")

    connections = [f"    .{name}({name})" for name in ports if not name.startswith("m_shot")]
    for lane in range(lanes):
        connections += [f"    .m_shot{lane}_{name}(shot_{name}[{lane}])" for name in SHOT_PORTS]
    build.mkdir(parents=True, exist_ok=True)
    (build / "bench_dut.svh").write_text(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    return lanes


def patched_sources(sources, fault, build):
    fault = Path(fault).resolve()
    if not fault.is_file():
        raise CheckError(f"no fault patch {fault}")
    copy = build / ("rtl-" + fault.stem)
    if copy.exists():
        shutil.rmtree(copy)
    copied = []
    for source in sources:
        target = copy / source.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copied.append(target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                             "-d", str(copy), "-i", str(fault)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{fault.name} does not apply:\n{result.stdout}{result.stderr}")
    print(f"applied {fault.relative_to(ROOT) if fault.is_relative_to(ROOT) else fault} to a copy in {copy}")
    return copied


def run(command, log, timeout):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        process = subprocess.Popen([str(word) for word in command], cwd=ROOT, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"time-out after {timeout} s: {' '.join(str(word) for word in command)} (log {log})")
    return returncode, log.read_text(errors="replace")


def tail(text, lines=30):
    return "\n".join(text.splitlines()[-lines:])
