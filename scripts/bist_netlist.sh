#!/usr/bin/env bash
# ============================================================================
# bist_netlist.sh: BIST runs of the top bench on every netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Arguments: the database stage (default 6_final). NETLISTS_ONLY=1 stops after
# the netlists, which then go to a folder of their own, and ESTIMATE=1 writes
# placement-estimated SPEFs beside them.
stage=${1:-6_final}
out=build/gatelevel/$stage
if [ "${NETLISTS_ONLY:-0}" = 1 ]; then
  out=build/gatelevel/${stage}_views
fi
kit=$FLOW_HOME/platforms/asap7
jobs=${GATE_JOBS:-3}
levels="wam_bank wam_router wam_top"
started=$(date +%s)

fail() {
  echo "FAIL  $*"
  exit 1
}

# ---------------------------------------------------------------- databases
# The flow rebuilds its databases in place, so each is copied before use.
rm -rf "$out"
mkdir -p "$out/netlists/renamed" "$out/cells" "$out/runs"
for level in $levels; do
  test -f "build/$level/$stage.odb" || fail "no database build/$level/$stage.odb"
  cp "build/$level/$stage.odb" "$out/netlists/$level.odb"
done

# ---------------------------------------------------------------- netlists
for level in $levels; do
  LEVEL=$level DATABASE=$out/netlists/$level.odb OUT_DIR=$out/netlists BLOCK_VIEWS="" \
    ESTIMATE=${ESTIMATE:-0} openroad -threads "$jobs" -no_init -no_splash -exit scripts/bist_netlist.tcl \
    > "$out/netlists/$level.log" 2>&1 || { tail -n 20 "$out/netlists/$level.log"; fail "netlist of $level"; }
  grep "^bist_netlist:" "$out/netlists/$level.log"
done
if [ "${NETLISTS_ONLY:-0}" = 1 ]; then
  exit 0
fi

# ---------------------------------------------------------------- cell models
# The kit's logic models cover RVT alone, so each flavour gets a renamed copy,
# without the UDPs that no logic cell uses. Flops and clock gates come from
# the race-free models, and the kit's sequential file is not read, so a
# sequential cell without a model stops the build.
for flavour in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      "$kit"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v > "$out/cells/${group}_$flavour.v"
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" scripts/bist_netlist.v > "$out/cells/SEQ_$flavour.v"
done

# ---------------------------------------------------------------- macro numbers
# The SRAM models take their BIST number from the instance path, so every
# netlist path must still name its bank, way and array: 37 distinct numbers.
# Arguments: the top, bank and router netlists.
macro_numbers() {
  awk '
    FNR == 1 { level = FILENAME; sub(/.*\//, "", level); sub(/\.v$/, "", level) }
    level == "wam_top" && /^ *wam_bank / { banks[$2] = 1 }
    level == "wam_top" && /^ *wam_router / { routers[$2] = 1 }
    /^ *fakeram7_/ { macros[level] = macros[level] " " $2 }
    function after(path, key,   at, rest) {
      at = index(path, key)
      if (!at) return -1
      rest = substr(path, at + length(key), 1)
      return rest ~ /[0-9]/ ? rest + 0 : -1
    }
    END {
      count = 0
      for (bank in banks) {
        b = after(bank, "u_bank")
        n = split(macros["wam_bank"], names, " ")
        for (i = 1; i <= n; i++) {
          path = bank "." names[i]
          if (after(path, "u_tag") >= 0) number = 9 * b + after(path, "u_tag")
          else if (after(path, "u_record") >= 0) number = 9 * b + 4 + after(path, "u_record")
          else if (index(path, "u_value")) number = 9 * b + 8
          else number = -1
          if (b < 0 || number < 0 || seen[number]++) { print "macro without its own number: " path; bad = 1 }
          count++
        }
      }
      for (router in routers) {
        n = split(macros["wam_router"], names, " ")
        for (i = 1; i <= n; i++) {
          path = router "." names[i]
          if (!index(path, "u_directory") || seen[36]++) { print "macro without its own number: " path; bad = 1 }
          count++
        }
      }
      printf "macro numbers: %d macros, %d distinct numbers\n", count, length(seen)
      exit (bad || count != 37 || length(seen) != 37)
    }' "$@"
}

macro_numbers "$out/netlists/wam_top.v" "$out/netlists/wam_bank.v" "$out/netlists/wam_router.v" \
  || fail "macro names in the netlists do not give the 37 BIST numbers"
sed -f tests/cases/bist_netlist_renamed_macro.sed "$out/netlists/wam_bank.v" > "$out/netlists/renamed/wam_bank.v"
if macro_numbers "$out/netlists/wam_top.v" "$out/netlists/renamed/wam_bank.v" "$out/netlists/wam_router.v" \
  > "$out/netlists/renamed/check.log"; then
  fail "the macro number check passed a bank netlist with a renamed tag macro"
fi
echo "macro number check fails on a renamed tag macro, as it must: $(head -n 1 "$out/netlists/renamed/check.log")"

# ---------------------------------------------------------------- build
# Flops and memories start from random values, drawn from the run's seed.
bench="model/wam_model_pkg.sv tb/wam_top_ahb_master.sv tb/wam_top_tb.sv"
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module wam_top_tb -j "$jobs" --build-jobs "$jobs")
build() {
  local folder=$1
  shift
  local start=$(date +%s)
  verilator "${flags[@]}" --Mdir "$folder" -o simulation "$@" > "$folder.log" 2>&1 \
    || { grep -m 20 "%Error" "$folder.log"; fail "build of $folder (log $folder.log)"; }
  echo "built $folder in $(( $(date +%s) - start )) s"
}

rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/wam_top.json'))['files']))")
build "$out/rtl" $rtl sram/*.sv "$out/cells/SEQ_R.v" $bench
build "$out/gates" rtl/wam_pkg.sv sram/*.sv "$out"/cells/*.v \
  "$out/netlists/wam_top.v" "$out/netlists/wam_bank.v" "$out/netlists/wam_router.v" $bench

# ---------------------------------------------------------------- runs
# Scan enable and test mode stay low in the bench's BIST runs.
run() {
  local name=$1 model=$2
  shift 2
  local start=$(date +%s)
  timeout 600 "$out/$model/simulation" "$@" +verilator+rand+reset+2 +verilator+seed+11 \
    > "$out/runs/$name.log" 2>&1 || echo "exit status $?" >> "$out/runs/$name.log"
  echo "$name: $(grep -m 1 -E '^BENCH (PASS|FAIL)' "$out/runs/$name.log" || echo 'no verdict') in $(( $(date +%s) - start )) s"
}

read -r -a hidden_fault < tests/cases/bist_netlist_hidden_fault.args
run rtl_bist      rtl   +test=bist &
run bist          gates +test=bist &
run fault_22      gates +test=bist_fault +fault_macro=22 &
wait
run fault_36      gates +test=bist_fault +fault_macro=36 +fault_bit=5 +fault_value=0 &
run hidden_fault  gates "${hidden_fault[@]}" &
wait

# ---------------------------------------------------------------- verdict
figure() {
  grep -m 1 "^FIGURE bist_cycles" "$out/runs/$1.log" | awk '{print $3}'
}
passed() {
  grep -q "^BENCH PASS$" "$out/runs/$1.log" && ! grep -q "BENCH FAIL\|^exit status" "$out/runs/$1.log"
}

status=0
expected=$(figure rtl_bist)
measured=$(figure bist)
passed rtl_bist && [ -n "$expected" ] || { echo "FAIL  RTL reference run: no BENCH PASS or no FIGURE"; status=1; }
if passed bist && [ -n "$measured" ] && [ "$measured" = "$expected" ]; then
  echo "PASS  bist: BENCH PASS, FIGURE bist_cycles $measured as in RTL"
else
  echo "FAIL  bist: FIGURE bist_cycles '$measured' against '$expected' in RTL, $(grep -m 1 'BENCH FAIL' "$out/runs/bist.log")"
  status=1
fi
for name in fault_22 fault_36; do
  if passed $name; then
    echo "PASS  $name: BIST_STATUS and the fail masks name the macro, $(grep -m 1 '^NOTE BIST with a fault' "$out/runs/$name.log")"
  else
    echo "FAIL  $name: $(grep -m 1 'BENCH FAIL' "$out/runs/$name.log")"
    status=1
  fi
done

# A fault that BIST must find, in a run that expects a clean result.
if ! passed hidden_fault && grep -q "BIST_STATUS .* after a clean run" "$out/runs/hidden_fault.log"; then
  echo "PASS  hidden_fault fails, as it must: $(grep -m 1 'BENCH FAIL' "$out/runs/hidden_fault.log")"
else
  echo "FAIL  hidden_fault: the run with a hidden fault did not fail on the BIST result"
  status=1
fi

echo "bist_netlist: $stage, $(( $(date +%s) - started )) s in all"
exit $status
