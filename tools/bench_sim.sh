#!/usr/bin/env bash
# usage: bench_sim.sh DESIGN_JSON MODEL_DIR OUT_DIR
# every bench run of a level, with the macro models of MODEL_DIR in place of those of the same name
# in rtl/models; RTL_DIR replaces rtl/ in the design's files
set -euo pipefail
design=$1
models=$2
out=$3
sim=${SIM:-poppy sim}
rtl_dir=${RTL_DIR:-rtl}
python=${PYTHON:-python3}

mkdir -p "$out"
rm -f "$out"/*.log "$out/files.f" "$out/runs.txt"

# design, bench and run list from the design file
"$python" - "$design" "$models" "$rtl_dir" "$out" <<'EOF'
import json
import sys
from pathlib import Path

design, models, rtl_dir, out = sys.argv[1:]
data = json.load(open(design))
replaced = {path.name for path in Path(models).glob("*.v")}
if not replaced:
    sys.exit(f"no macro models in {models}")
files = [rtl_dir + name[3:] if name.startswith("rtl/") else name for name in data["files"]]
files += [str(path) for path in sorted(Path("rtl/models").glob("*.v")) if path.name not in replaced]
files += [str(path) for path in sorted(Path(models).glob("*.v"))]
files += data["bench"]["files"]
missing = [name for name in files if not Path(name).is_file()]
if missing:
    sys.exit("missing: " + " ".join(missing))
Path(out, "files.f").write_text("\n".join(files) + "\n")
period = data["clocks"][0]["period_ns"]
lines = [f'{data["bench"]["top"]}\t{run}\t+period_ns={period}' for run in data["bench"]["plusargs"]]
if not lines:
    sys.exit("the design file lists no bench runs")
Path(out, "runs.txt").write_text("\n".join(lines) + "\n")
EOF

failed=0
while IFS=$'\t' read -r top plusargs period; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  if $sim -f "$out/files.f" --top "$top" --seed 1 $plusargs "$period" > "$log" 2>&1 \
      && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name: $(grep -m 1 "BENCH FAIL\|rror" "$log" || tail -n 1 "$log")"
    failed=1
  fi
done < "$out/runs.txt"
exit $failed
