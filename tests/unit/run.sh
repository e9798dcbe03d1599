#!/usr/bin/env bash
cd "$(dirname "$0")/../.."
SIM=${SIM:-poppy}
LOG_DIR=${LOG_DIR:-build/unit}
mkdir -p "$LOG_DIR"
failed=0
trap 'exit $failed' EXIT

# unit TOP FILE_LIST
unit() {
  if timeout 120 $SIM sim -f "$2" --top "$1" --seed 1 > "$LOG_DIR/$1.log" 2>&1; then
    echo "PASS $1"
  else
    echo "FAIL $1"
    tail -20 "$LOG_DIR/$1.log"
    failed=1
  fi
}

unit nie_axi_slave_tb tests/unit/nie_axi_slave.f
