#!/usr/bin/env bash
# The round's update of block masters: cases in one session, the written database in a second
set -euo pipefail
cd "$(dirname "$0")/../.."
export BLOCK_VIEWS_OUT=build/block_views
rm -rf "$BLOCK_VIEWS_OUT"
openroad -no_init -no_splash -exit -threads 1 tests/block_views/run.tcl 2>&1 | tee build/block_views.log
grep -q '^block views test: PASS' build/block_views.log
BLOCK_VIEWS_READBACK=1 openroad -no_init -no_splash -exit -threads 1 tests/block_views/run.tcl 2>&1 | tee build/block_views_readback.log
grep -q '^block views test: PASS' build/block_views_readback.log
echo "block views: PASS"
