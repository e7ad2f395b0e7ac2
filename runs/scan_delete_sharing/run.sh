#!/bin/bash
# Scan steps beside delete streams, and the request rate at a given table
# load, on the bench with the probe of probe.patch: builds in the folder given
# (outside the repository) and prints the LEAD and LOAD lines of every run.
set -euo pipefail
out=${1:?usage: runs/scan_delete_sharing/run.sh BUILD_FOLDER}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out/tb"
cp "$root/tb/ste_tb.sv" "$root/tb/ste_tb_pkg.sv" "$out/tb/"
patch -s -d "$out" -p1 < "$root/runs/scan_delete_sharing/probe.patch"

cd "$root"
rtl="rtl/ste_pkg.sv $(ls rtl/*.sv | grep -v ste_pkg)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ste_tb \
  --Mdir "$out/obj" --build-jobs 3 -o ../ste_tb -Irtl $rtl tb/models/*.v \
  "$out/tb/ste_tb_pkg.sv" "$out/tb/ste_tb.sv" > "$out/build.log" 2>&1

run() {
  "$out/ste_tb" "$@" +period_ns=0.889 > "$out/$(echo "$@" | tr ' +=' '_').log" 2>&1
  grep -h '^LEAD\|^LOAD\|^ERROR' "$out/$(echo "$@" | tr ' +=' '_').log"
  grep -v '^- ' "$out/$(echo "$@" | tr ' +=' '_').log" | tail -n 1
}
for mode in 0 1 2; do
  run +test=lead +mode=$mode +seed=1
done
for seed in 1 2 3; do
  for sessions in 4096 5300 5400 5500 5600 6000; do
    run +test=load +sessions=$sessions +seed=$seed
  done
done
