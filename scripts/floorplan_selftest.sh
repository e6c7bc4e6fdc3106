#!/usr/bin/env bash
set -u
cases=$1
logs=$2
mkdir -p "$logs"
failures=0

for case_file in "$cases"/*.case; do
  name=$(basename "$case_file" .case)
  level='' def='' settings='' rules='' lefs=''
  source "$case_file"
  log=$logs/$name.log
  CHECK_LEVEL=$level CHECK_DEF=$cases/$def CHECK_SETTINGS=$cases/$settings \
    CHECK_RULES="scripts/rules/$level.tcl${rules:+ $cases/$rules}" \
    CHECK_LEFS="$FLOORPLAN_LEFS${lefs:+ $cases/$lefs}" \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
  code=$?

  # RESULT LINES
  # Each expected line must start a result line, and each result must be expected.
  mapfile -t results < <(grep -E '^(PASS|FAIL) ' "$log")
  mapfile -t expected < <(grep -v '^$' "$cases/$name.expect")
  problems=()
  for line in "${expected[@]}"; do
    found=0
    for result in "${results[@]}"; do
      [[ $result == "$line"* ]] && found=1
    done
    (( found )) || problems+=("missing: $line")
  done
  for result in "${results[@]}"; do
    found=0
    for line in "${expected[@]}"; do
      [[ $(cut -d' ' -f1,2 <<< "$result") == $(cut -d' ' -f1,2 <<< "$line") ]] && found=1
    done
    (( found )) || problems+=("unexpected: $result")
  done

  # EXIT STATUS
  # Non-zero exactly when a FAIL is expected
  want_fail=0
  grep -q '^FAIL ' "$cases/$name.expect" && want_fail=1
  if (( want_fail && code == 0 )) || (( !want_fail && code != 0 )); then
    problems+=("exit status $code")
  fi

  if (( ${#problems[@]} )); then
    echo "selftest $name: FAIL (log $log)"
    printf '  %s\n' "${problems[@]}"
    failures=$((failures + 1))
  else
    echo "selftest $name: ok, ${#results[@]} results as expected, exit status $code"
  fi
done

if (( failures )); then
  echo "floorplan selftest: $failures cases differ"
  exit 1
fi
echo "floorplan selftest: every case as expected"
