#!/usr/bin/env bash
# ==========================================================================
# bench_mutants.sh: hand mutants of a change must fail its bench run
# ==========================================================================
# Usage: bench_mutants.sh SOURCES CASES WORK TARGET RUN
# Run from the repository root. SOURCES holds the patched rtl, sim, model
# and tb folders; TARGET is a bench target of tools/bench.mk. CASES may hold
# a file survivors, one line a mutant (its name, then the reason why no
# test at the ports can catch it): such a mutant must survive, and one that
# is caught fails the check, so that the list stays true.
set -u

sources=$1
cases=$2
work=$3
target=$4
run=$5
make=${MAKE:-make}
root=$(pwd)
limit=3600

# A run's verdict: pass, fail, or none when it printed neither
verdict() {
  local log=$1
  if [ ! -f "$log" ] || ! grep -q "^run $run, seed 1" "$log"; then
    echo none
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH FAIL" ]; then
    echo fail
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo pass
  else
    echo none
  fi
}

# Copy of the sources with the patch applied, then the one run
run_copy() {
  local name=$1
  local patch=$2
  local copy=$work/$name

  mkdir -p "$copy"
  cp -r "$sources"/rtl "$sources"/sim "$sources"/model "$sources"/tb "$copy"/
  if [ -n "$patch" ] && ! patch -d "$copy" -p1 --batch --forward < "$patch" > "$copy/patch.log" 2>&1; then
    echo "ERROR  $name: the patch does not apply"
    return 1
  fi
  timeout "$limit" "$make" --no-print-directory -f "$root/tools/bench.mk" -C "$copy" "$target" \
    BENCH_BUILD=build BENCH_RUNS="$run" BENCH_SEEDS=1 > "$copy/make.log" 2>&1
  logs=("$copy"/build/*/"$run".1.log)
  log=${logs[0]}
  return 0
}

rm -rf "$work"
mkdir -p "$work"
status=0

# The unchanged copy must pass, or no failure below means anything
if run_copy unchanged ""; then
  result=$(verdict "$log")
  if [ "$result" != pass ]; then
    echo "ERROR  unchanged sources: run verdict $result (see $work/unchanged)"
    exit 1
  fi
  echo "pass   unchanged sources"
else
  exit 1
fi

listed_survivor() {
  [ -f "$cases/survivors" ] && grep -Eq "^$1( |$)" "$cases/survivors"
}

total=0
caught=0
listed=0
for patch in "$cases"/*.patch; do
  name=$(basename "$patch" .patch)
  total=$((total + 1))
  if ! run_copy "$name" "$patch"; then
    status=1
    continue
  fi
  result=$(verdict "$log")
  case $result in
    fail)
      caught=$((caught + 1))
      if listed_survivor "$name"; then
        status=1
        echo "ERROR  $name is listed as a survivor but was caught: $(grep -m 1 -E '^ERROR (ring )?cycle|^ERROR watchdog' "$log")"
      else
        echo "caught $name: $(grep -m 1 -E '^ERROR (ring )?cycle|^ERROR watchdog' "$log")"
      fi
      ;;
    pass)
      if listed_survivor "$name"; then
        listed=$((listed + 1))
        echo "listed $name survived: $(grep -E "^$name( |$)" "$cases/survivors" | cut -d' ' -f2- | sed 's/^ *//')"
        continue
      fi
      status=1
      if grep -Eq 'ERROR|%Error|Assertion failed' "$log"; then
        echo "ERROR  $name survived the bench, seen only by an assertion: $(grep -m 1 -E 'ERROR|%Error|Assertion failed' "$log")"
      else
        echo "ERROR  $name survived"
      fi
      ;;
    *)
      status=1
      echo "ERROR  $name: no verdict, the build or the run failed (see $work/$name)"
      ;;
  esac
done

if [ "$total" -eq 0 ]; then
  echo "ERROR  no mutants in $cases"
  exit 1
fi
echo "$caught of $total mutants caught, $listed listed survivors"
exit $status
