import json
import os
import shutil
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def design_sources():
    design = json.loads((ROOT / "design.json").read_text())
    sources = sorted((ROOT / "rtl" / "models").glob("*.v"))
    sources += [ROOT / name for name in design["files"]]
    if not sources:
        raise CheckError("design.json names no RTL files")
    missing = [str(path.relative_to(ROOT)) for path in sources if not path.is_file()]
    if missing:
        raise CheckError("missing RTL files: " + " ".join(missing))
    return sources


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
