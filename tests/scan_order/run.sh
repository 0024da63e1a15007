#!/usr/bin/env bash
# Scan chain ends and order by clock leaf, on toy databases
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build
openroad -no_init -no_splash -exit -threads 1 tests/scan_order/stitch.tcl 2>&1 | tee build/scan_stitch.log
grep -q '^scan stitch test: PASS' build/scan_stitch.log
openroad -no_init -no_splash -exit -threads 1 tests/scan_order/run.tcl 2>&1 | tee build/scan_order.log
grep -q '^scan order test: PASS' build/scan_order.log
echo "scan order: PASS"
