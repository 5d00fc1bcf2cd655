#!/usr/bin/env bash
# The partition testbench at another LANES than the RTL's default of 24. The sign-off
# command runs the testbench on the design as it stands, so this is the project's own run
# at the other accepted widths. It builds rbb_rx_tb with Verilator against a copy of the
# RTL in the work folder whose rbb_rx has the given default for LANES (the only change),
# with the bench's own LANES set to the same value, and runs each named run.
#
# Usage: scripts/bench_lanes.sh LANES RUN [RUN ...]
# A FILE=path argument replaces the RTL file of the same name (for a check of the check).
# Passes when every run ends with BENCH PASS (before Verilator's closing report) and prints no
# BENCH FAIL, %Error or failed assertion.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
LANES=${1:-}
shift || true
WORK=${BENCH_LANES_WORK:-$ROOT/build/own/bench_lanes_$LANES}
JOBS=${BENCH_LANES_JOBS:-4}
TIMEOUT=${BENCH_LANES_TIMEOUT:-900}

fail() {
  echo "BENCH_LANES FAIL: $*"
  exit 1
}

case "$LANES" in
  24|28|32|36|40|44|48) ;;
  *) fail "LANES must be a multiple of 4 in 24 to 48, got '$LANES'" ;;
esac
runs=()
overrides=()
for arg in "$@"; do
  case "$arg" in
    FILE=*) overrides+=("$(cd "$(dirname "${arg#FILE=}")" && pwd)/$(basename "${arg#FILE=}")") ;;
    *) runs+=("$arg") ;;
  esac
done
[ ${#runs[@]} -gt 0 ] || fail "no run named"
for tool in verilator python3 timeout make; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$WORK"
mkdir -p "$WORK/rtl" || fail "cannot create $WORK"

# RTL of the partition from its design file, with the replacements
python3 - "$ROOT" "$WORK/rtl" "${overrides[@]}" <<'PY' > "$WORK/files.txt" || fail "cannot copy the RTL"
import json, os, shutil, sys
root, out, overrides = sys.argv[1], sys.argv[2], sys.argv[3:]
files = [os.path.join(root, f) for f in json.load(open(os.path.join(root, "designs/rbb_rx.json")))["files"]]
names = [os.path.basename(f) for f in files]
for override in overrides:
    if os.path.basename(override) not in names:
        sys.exit(f"{override} replaces no RTL file of rbb_rx")
    files[names.index(os.path.basename(override))] = override
for f in files:
    shutil.copy(f, os.path.join(out, os.path.basename(f)))
    print(os.path.join(out, os.path.basename(f)))
PY

# The one change: rbb_rx's default LANES
python3 - "$WORK/rtl/rbb_rx.sv" "$LANES" <<'PY' || fail "cannot set LANES in rbb_rx.sv"
import re, sys
path, lanes = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = r"(parameter\s+int\s+unsigned\s+LANES\s*=\s*)24\b"
if len(re.findall(pattern, text)) != 1:
    sys.exit("rbb_rx.sv does not declare LANES = 24 exactly once")
open(path, "w").write(re.sub(pattern, r"\g<1>" + lanes, text))
PY
grep -q "LANES = $LANES\b" "$WORK/rtl/rbb_rx.sv" || fail "LANES $LANES not set in the copy of rbb_rx.sv"

# Function of the kit's clock gate cell (a latch open while the clock is low), written here
# because Verilator does not read the kit's cell model
cat > "$WORK/icg_model.sv" <<'SV'
module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
SV

mapfile -t files < "$WORK/files.txt"
files+=("$ROOT/tb/macros/fakeram7_256x32.sv" "$WORK/icg_model.sv" "$ROOT/tb/rbb_rx_checks.sv" "$ROOT/tb/rbb_rx_tb.sv")
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# gcc -O0: Verilator writes the bench's tasks as one C++ file of 30 to 45 MB, which gcc -O1 had
# not compiled after 40 minutes and -O0 compiles in a few
echo "bench_lanes: LANES $LANES, ${#runs[@]} runs, work folder $WORK"
(cd "$WORK" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
   --x-initial unique --x-assign unique --output-groups "$JOBS" --output-split-cfuncs 1000 \
   --build-jobs "$JOBS" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
   --top-module rbb_rx_tb -GLANES="$LANES" -Mdir obj "${files[@]}") > "$WORK/build.log" 2>&1 \
  || { tail -n 20 "$WORK/build.log"; fail "Verilator could not build the bench, see $WORK/build.log"; }
[ -x "$WORK/obj/Vrbb_rx_tb" ] || fail "no bench binary in $WORK/obj"

# Runs side by side, from the project's root as the sign-off command runs them
period=$(python3 -c "import json; print(json.load(open('$ROOT/designs/rbb_rx.json'))['clocks'][0]['period_ns'])") \
  || fail "cannot read the core clock period"
pids=()
for run in "${runs[@]}"; do
  (cd "$ROOT" && timeout "$TIMEOUT" "$WORK/obj/Vrbb_rx_tb" "+test=$run" "+period_ns=$period" \
     > "$WORK/$run.log" 2>&1; echo $? > "$WORK/$run.rc") &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

failed=0
for run in "${runs[@]}"; do
  log="$WORK/$run.log"
  rc=$(cat "$WORK/$run.rc" 2>/dev/null || echo missing)
  # the last line before Verilator's closing report, whose lines begin with '- '
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "  pass  LANES $LANES $run: $(grep -m1 '^\[' "$log" | cut -c1-120)"
  else
    failed=$((failed + 1))
    echo "  FAIL  LANES $LANES $run (exit $rc, last line '$last')"
    grep -m 5 -e 'ERROR' -e '%Error' -e 'Assertion' "$log" | cut -c1-200 | sed 's/^/        /'
  fi
done
if [ $failed -ne 0 ]; then
  fail "$failed of ${#runs[@]} runs failed at LANES $LANES"
fi
echo "BENCH_LANES PASS: ${#runs[@]} runs at LANES $LANES"
