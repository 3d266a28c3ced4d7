#!/usr/bin/env bash
# Usage: tests/formal/run.sh [fault]
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
MODELS_DIR=${MODELS_DIR:-$ROOT/tb/models}
OUT=${OUT:-$ROOT/build/formal}
LIMIT=${LIMIT:-300}

# Keeps the run beside the physical-design job: one solver at a time, 6 GB of address space.
ulimit -v 6000000

mkdir -p "$OUT" || exit 1

# TOOLS
for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL tools missing:$tool - 0s"
    exit 1
  fi
done

# ONE PROOF
# Prints PASS or FAIL, the proof name, the engine and the seconds; returns 0 only on PASS.
prove() {
  local name=$1 task=$2 engine=$3
  local config="$OUT/$name.sby"
  sed -e "s|@RTL@|$RTL_DIR|" -e "s|@MODELS@|$MODELS_DIR|" -e "s|@HERE@|$HERE|" \
      "$HERE/$name.sby" > "$config" || return 1
  rm -rf "$OUT/${name}_$task"
  local start=$SECONDS
  (cd "$OUT" && timeout "$LIMIT" sby -f "$config" "$task" > "$OUT/${name}_$task.log" 2>&1)
  local status=$?
  local seconds=$((SECONDS - start))
  local verdict=FAIL
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$OUT/${name}_$task.log"; then
    verdict=PASS
  fi
  local note=""
  [ $status -eq 124 ] && note=" (time-out)"
  [ $status -eq 4 ] && note=" (unknown)"
  echo "$verdict $name:$task $engine ${seconds}s$note"
  [ $verdict = PASS ]
}

# FAULT
# Writer ignores res_first, so a group after a last sample continues at the old index and
# leaves word 0 of its half unwritten. Every proof below must catch it.
if [ "${1:-}" = fault ]; then
  FAULT_DIR="$OUT/rtl_fault"
  rm -rf "$FAULT_DIR" && mkdir -p "$FAULT_DIR" && cp "$ROOT"/rtl/*.v "$FAULT_DIR"/ || exit 1
  sed -i "s/wire \[13:0\] index = res_first ? 14'd0 : sample_index;/wire [13:0] index = sample_index;/" "$FAULT_DIR/group_writer.v"
  if cmp -s "$ROOT/rtl/group_writer.v" "$FAULT_DIR/group_writer.v"; then
    echo "FAIL fault:not-applied - 0s"
    exit 1
  fi
  passed=0
  RTL_DIR=$FAULT_DIR
  prove gb_reuse prove smtbmc-yices-kinduction && passed=1
  prove gb_reuse bmc smtbmc-yices-bmc40 && passed=1
  trace="$OUT/gb_reuse_bmc/engine_0/trace.vcd"
  if [ -f "$trace" ]; then
    grep "failed assertion" "$OUT/gb_reuse_bmc.log"
    python3 "$HERE/trace.py" "$trace" rst res_valid res_first res_last gbw_we gbw_half gbw_addr \
      half_full gbr_re gbr_half gbr_addr read_full read_since_write watch_half watch_addr
  fi
  if [ $passed -eq 1 ]; then
    echo "FAIL fault:missed - 0s"
    exit 1
  fi
  echo "PASS fault:caught - 0s"
  exit 0
fi

# PROOFS
failed=0
prove gb_reuse prove smtbmc-yices-kinduction || failed=1
prove gb_reuse cover smtbmc-yices-cover || failed=1
prove release_check prove smtbmc-yices-kinduction-multiclock || failed=1
prove release_check cover smtbmc-yices-cover-multiclock || failed=1
exit $failed
