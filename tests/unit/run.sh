#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
log_dir=$(mktemp -d)
failures=0

# RUNNER
# A bench passes when the simulator exits 0 and prints PASS and no FAIL.
# Arguments after the seed are passed to the bench as plusargs.
run_bench() {
  local unit=$1
  local seed=${2:-1}
  shift $(( $# < 2 ? $# : 2 ))
  local log="$log_dir/$unit.$seed.log"
  if ${UNIT_SIM:?the simulator command comes from tools/tools.mk} -f "tests/unit/$unit.f" --top "${unit}_tb" --seed "$seed" "$@" > "$log" 2>&1 \
      && grep -q "PASS" "$log" && ! grep -q "FAIL" "$log"; then
    echo "PASS $unit seed $seed"
  else
    echo "FAIL $unit seed $seed (log $log)"
    failures=$((failures + 1))
  fi
}

# BENCHES
run_bench nie_passthru
run_bench nie_sync2
run_bench nie_reset_sync
run_bench nie_clock_gate
run_bench nie_regs
run_bench nie_apb_bridge
run_bench nie_apb_bridge 2
run_bench nie_apb_bridge 3 +clk_half_ns=4.0
run_bench nie_prp_builder
run_bench nie_prp_builder 2
run_bench nie_prp_builder_lanes1
run_bench nie_prp_builder_lanes4
run_bench nie_intake
run_bench nie_intake 2
run_bench nie_cpl_scanner
run_bench nie_cpl_scanner 2
run_bench nie_cpl_merge
run_bench nie_doorbell
run_bench nie_doorbell 2
run_bench nie_mem_banks
run_bench nie_cid_table
run_bench nie_axi_slave
run_bench nie_axi_slave 2
run_bench nie_axi_slave 3 +rready_high
run_bench nie_axi_slave 4 +reset_mid
run_bench flexen_nie_smoke

echo "$failures failed"
[ "$failures" -eq 0 ]
