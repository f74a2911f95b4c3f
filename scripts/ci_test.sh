#!/usr/bin/env bash
# Project test suite
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci/logs
declare -A running=()
started=()

# Count one result
count_result() {
  local name="$1" status="$2" seconds="$3"
  local took="$((seconds / 60)) min $((seconds % 60)) s"
  if [ "${status}" -eq 0 ]; then
    echo "== ${name}: PASS (${took})"
    passed=$((passed + 1))
  else
    echo "== ${name}: FAIL (${took})"
    failed=$((failed + 1))
    failures+=("${name}")
  fi
}

# Run one test and count it
run_test() {
  local name="$1"
  shift
  echo "== test ${name}"
  local start="${SECONDS}"
  "$@"
  count_result "${name}" "$?" "$((SECONDS - start))"
}

# Start one test in the background, with a log of its own
# The status file is written last, through a rename, so that a test that
# waits for it never reads it half written.
start_test() {
  local name="$1"
  shift
  {
    start="${SECONDS}"
    "$@" > "${log_dir}/${name}.log" 2>&1
    echo "$? $((SECONDS - start))" > "${log_dir}/${name}.status.new"
    mv "${log_dir}/${name}.status.new" "${log_dir}/${name}.status"
  } &
  running[${name}]=$!
  started+=("${name}")
  echo "== started ${name}"
}

# Wait for the background tests, printing each log when its test ends
# A test that dies without a status fails, and its status is written here so
# that the tests waiting for it go on.
wait_tests() {
  local name status seconds ended
  while [ "${#running[@]}" -gt 0 ]; do
    ended=0
    for name in "${started[@]}"; do
      [ -n "${running[${name}]:-}" ] || continue
      if [ -e "${log_dir}/${name}.status" ]; then
        read -r status seconds < "${log_dir}/${name}.status"
      elif kill -0 "${running[${name}]}" 2> /dev/null; then
        continue
      else
        echo "${name} ended without a status" >> "${log_dir}/${name}.log"
        status=1
        seconds=0
        echo "${status} ${seconds}" > "${log_dir}/${name}.status"
      fi
      wait "${running[${name}]}" 2> /dev/null
      unset "running[${name}]"
      ended=1
      echo "== test ${name}"
      cat "${log_dir}/${name}.log"
      count_result "${name}" "${status}" "${seconds}"
    done
    [ "${ended}" -eq 1 ] || sleep 2
  done
}

# Wait until an earlier background test has ended
await_test() {
  local start="${SECONDS}"
  while [ ! -e "${log_dir}/$1.status" ]; do
    sleep 2
  done
  echo "waited $((SECONDS - start)) s for $1"
}

# Run a command once an earlier background test has ended
after() {
  local first="$1"
  shift
  await_test "${first}"
  "$@"
}

# Run a command only once an earlier background test has passed
after_pass() {
  local first="$1" status
  shift
  await_test "${first}"
  read -r status _ < "${log_dir}/${first}.status"
  if [ "${status}" -ne 0 ]; then
    echo "not run, because ${first} failed"
    return 1
  fi
  "$@"
}

# Expect a check to fail on a bad input, for the reason given
# A failure for any other reason, such as a missing tool, does not count.
expect_failure() {
  local reason="$1"
  shift
  local log
  log="$(mktemp)"
  if "$@" > "${log}" 2>&1; then
    cat "${log}"
    echo "check passed on a bad input"
    rm -f "${log}"
    return 1
  fi
  cat "${log}"
  if ! grep -q -- "${reason}" "${log}"; then
    echo "check failed, but not with: ${reason}"
    rm -f "${log}"
    return 1
  fi
  rm -f "${log}"
  return 0
}

# Hand-off manifest on a stub build with one empty and one stale view
# Git keeps no file times, so the copy is dated here: every file at one
# time, then the LEF a day before the database it is written from.
handoff_bad_views() {
  local stub=build/ci/handoff_bad
  rm -rf "${stub}"
  cp -r tests/cases/handoff_bad "${stub}" || return 1
  find "${stub}" -type f -exec touch -d "2026-01-02 12:00" {} + || return 1
  touch -d "2026-01-01 12:00" "${stub}/dcs_part/dcs_part.lef" || return 1
  python3 scripts/manifest.py --build "${stub}" --out "${stub}/handoff"
}

mkdir -p build/ci
rm -rf "${log_dir}"
mkdir -p "${log_dir}"

# Model and cycle budget
run_test model_checks python3 -m pytest -q model/test_model.py
run_test cycle_budget python3 model/cycles.py

# Cell list
run_test cell_list tclsh flow/cell_list.tcl build/kit
run_test cell_check_bad_netlist expect_failure "is not on the approved cell list" python3 scripts/check_cells.py --allowed build/kit/allowed.txt tests/cases/bad_cells.v

# Locked limits
run_test lock signoff lock
run_test limits_part signoff validate signoff/dcs_part.limits.toml
run_test limits_top signoff validate signoff/dcs_top.limits.toml

# Hand-off manifest on a bad build
run_test handoff_bad_views expect_failure "2 of 20 views not handed off: build/dcs_part/dcs_part.lef (older than build/dcs_part/6_final.odb), build/dcs_part/dcs_part_typical.lib (empty)" \
  handoff_bad_views

# Own checks: reset X on the RTL, then each check on its bad input
run_test reset_x env DCS_CHECK_DIR=build/ci/checks bash scripts/check_reset_x.sh all
run_test reset_x_bad_module expect_failure "dcs_part has unknown outputs after reset" env DCS_CHECK_DIR=build/ci/checks \
  bash scripts/check_reset_x.sh part tests/cases/reset_x_bad.sv
run_test scan_broken_chain expect_failure "1 of 4 chains do not shift" env DCS_CHECK_DIR=build/ci/checks \
  bash scripts/check_scan.sh part tests/cases/scan_broken_chain.v
late_clock=tests/cases/flat_late_clock
run_test flat_timing_late_clock expect_failure "clk_core insertion 769.2 ps" env DCS_FLAT_DIR=build/ci/checks/flat_late_clock \
  DCS_TOP_NETLIST=${late_clock}/dcs_top.v DCS_PART_NETLIST=${late_clock}/dcs_part.v \
  DCS_TOP_SPEF_SS=${late_clock}/dcs_top.spef DCS_PART_SPEF_SS=${late_clock}/dcs_part.spef \
  DCS_TOP_SDC=${late_clock}/dcs_top.sdc DCS_TOP_SCAN_SDC=${late_clock}/dcs_top_scan.sdc \
  DCS_PART_SDC=${late_clock}/dcs_part.sdc \
  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
scan_in_case=tests/cases/flat_scan_in
run_test flat_timing_scan_in expect_failure "1 endpoints of the scan inputs are not an SI pin under SE = 0, first: bad_reg/D" \
  env DCS_FLAT_DIR=build/ci/checks/flat_scan_in \
  DCS_TOP_NETLIST=${scan_in_case}/dcs_top.v DCS_PART_NETLIST=${late_clock}/dcs_part.v \
  DCS_TOP_SPEF_SS=${scan_in_case}/dcs_top.spef DCS_PART_SPEF_SS=${late_clock}/dcs_part.spef \
  DCS_TOP_SDC=${scan_in_case}/dcs_top.sdc DCS_TOP_SCAN_SDC=${scan_in_case}/dcs_top_scan.sdc \
  DCS_PART_SDC=${late_clock}/dcs_part.sdc \
  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

run_test floorplan_wide_channel expect_failure "channel of 16.000 um between columns" env DCS_ROOT="$PWD" \
  FLOW_HOME=/opt/orfs/flow THREADS=1 KIT=build/kit SDC_DIR=flow/sdc DCS_LEVEL=dcs_top \
  DCS_DEF=tests/cases/floorplan_wide_channel/dcs_top.def DCS_ABSTRACT=tests/cases/floorplan_wide_channel \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

view_off=tests/cases/view_off
run_test view_accuracy_off expect_failure "more optimistic than flat timing at u_part0/ctl_trig (SS)" \
  env DCS_VIEW_DIR=build/ci/checks/view_off DCS_VIEW_JOBS=1 \
  DCS_TOP_NETLIST=${view_off}/dcs_top.v DCS_PART_NETLIST=${view_off}/dcs_part.v \
  DCS_TOP_SPEF_SS=${view_off}/dcs_top.spef DCS_TOP_SPEF_FF=${view_off}/dcs_top.spef \
  DCS_PART_SPEF_SS=${view_off}/dcs_part.spef DCS_PART_SPEF_FF=${view_off}/dcs_part.spef \
  DCS_TOP_SDC=${view_off}/dcs_top.sdc DCS_PART_SDC=${view_off}/dcs_part.sdc \
  DCS_PART_LIB_SS=${view_off}/dcs_part_slow.lib DCS_PART_LIB_FF=${view_off}/dcs_part_fast.lib \
  sta -no_init -no_splash -threads 1 -exit scripts/view_accuracy.tcl

# Long checks in parallel, on 15 cores
# The two mutant runs are the longest and start first with 5 cores each.
# The benches and coverage runs follow one another on 2 cores, beside the
# partition flow and the top synthesis on 4 threads each. Each early
# sign-off waits for the database that it reads.
start_test mutants_top signoff run signoff/dcs_top.toml --only mutants --out build/ci/top_mutants -j 5
start_test mutants_part signoff run signoff/dcs_part.toml --only mutants --out build/ci/part_mutants -j 5
start_test flow_part make --no-print-directory ci-flow THREADS=4
start_test early_part after_pass flow_part \
  signoff run signoff/dcs_part.toml --early build/flow/ci/3_gpl.odb --out build/ci/part_early -j 2
start_test synth_top make --no-print-directory top-synth THREADS=4
start_test early_top after_pass synth_top \
  signoff run signoff/dcs_top.toml --early build/dcs_top/1_synth.v --out build/ci/top_early -j 2
start_test bench_top signoff run signoff/dcs_top.toml --only lock,design,bench --out build/ci/top_bench -j 2
start_test bench_part after bench_top \
  signoff run signoff/dcs_part.toml --only lock,design,bench --out build/ci/part_bench -j 2
start_test coverage_top after bench_part \
  signoff run signoff/dcs_top.toml --only coverage --out build/ci/top_coverage -j 2
start_test coverage_part after coverage_top \
  signoff run signoff/dcs_part.toml --only coverage --out build/ci/part_coverage -j 2
wait_tests

if [ "${failed}" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed in $((SECONDS / 60)) min $((SECONDS % 60)) s"
[ "${failed}" -eq 0 ]
