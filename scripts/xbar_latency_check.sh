#!/usr/bin/env bash
# Crossbar latency check: the testbench's skew_xbar run in the simulator;
# --patch FILE runs it on a patched copy of rtl/
set -u

fail() {
  echo "FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project folder"

patch_file=""
out_dir=build/checks/xbar_latency
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set (the make include in tools/ sets it)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -r tb/files.f ] || fail "no tb/files.f"

rm -rf "$out_dir"
mkdir -p "$out_dir" || fail "can't make $out_dir"

# The bench's file list, with rtl/ taken from a patched copy if asked
rtl=rtl
if [ -n "$patch_file" ]; then
  [ -r "$patch_file" ] || fail "can't read $patch_file"
  cp -r rtl "$out_dir/rtl"
  patch -s -p1 -d "$out_dir" < "$patch_file" || fail "$patch_file does not apply to rtl/"
  rtl=$out_dir/rtl
  echo "xbar: RTL patched with $patch_file"
fi
sed -e "s|^rtl/|$rtl/|" -e "s|\$FLOW_HOME|$FLOW_HOME|" tb/files.f > "$out_dir/files.f" \
  || fail "can't write the file list"

start=$(date +%s)
$SIM_RUN "$out_dir/files.f" crozon_fec_tb +test=skew_xbar +period_ns=0.941 > "$out_dir/sim.log" 2>&1
status=$?
echo "xbar: simulator exit $status after $(( $(date +%s) - start )) s, log in $out_dir/sim.log"

# Every mapping's latency as the bench measured it
grep -E 'latency [0-9]+' "$out_dir/sim.log" | head -20

# The bench's last line decides, and only with a clean exit.
if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$out_dir/sim.log" | tail -1)" = "BENCH PASS" ]; then
  echo "PASS: skew_xbar, constant crossbar latency for every mapping"
  exit 0
fi
# The crossbars' own assertions name their scope
grep -o -E 'u_lane_xbar_(tx|rx)\.g_output\[[0-9]+\]\.g_latency\[[0-9]+\]' "$out_dir/sim.log" | sort -u | head -5 \
  | sed 's/^/crossbar latency assertion failed at /'
grep -E -m 5 '^BENCH FAIL' "$out_dir/sim.log"
fail "skew_xbar did not pass (exit $status)"
