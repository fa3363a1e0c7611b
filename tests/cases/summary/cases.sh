#!/bin/bash
set -uo pipefail
root=$1
rm -rf "$root"
mkdir -p "$root"
steps="signoff signoff_run own_checks views_ports known_paths power_report equiv equiv_mend equiv_case release_run"

# A RELEASE THAT PASSES BUT FOR ONE PENDING CHECK
make_folders() {
  local base=$1
  for release in a b; do
    mkdir -p "$base/$release"
    for step in $steps; do
      echo 0 > "$base/$release/$step.status"
      echo "step $step passed" > "$base/$release/$step.log"
    done
  done
  mkdir -p "$base/block"
  echo 0 > "$base/block/lef_compare.status"
  : > "$base/block/lef_compare.log"
  echo 1 > "$base/b/signoff.status"
  echo 1 > "$base/b/own_checks.status"
  printf 'CHECK outline_aspect PASS 1.50\nCHECK clock_tree FAIL clk_core slow insertion 2.118 to 2.311 ns (at most 2.20)\n' \
    > "$base/b/own_checks.log"
  printf 'design_b/own_checks/clock_tree  The tree misses, "insertion 2.118 to 2.311 ns" at the slow corner.\n' \
    > "$base/pending"
}

summary() {
  python3 scripts/signoff_summary.py --pending "$1/pending" --release A design_a "$1/a" \
    --release B design_b "$1/b" --block design "$1/block"
}

failures=0
expect() {
  local name=$1 status=$2 pattern=$3 output
  output=$(summary "$root/$name")
  local got=$?
  echo "$output" > "$root/$name.out"
  if [ "$got" -ne "$status" ] || ! grep -q -- "$pattern" <<< "$output"; then
    echo "summary case $name: exit $got, expected $status with '$pattern'"
    failures=$((failures + 1))
  else
    echo "summary case $name: exit $got as it must ($(grep -m1 -- "$pattern" <<< "$output" | sed 's/^ *//'))"
  fi
}

make_folders "$root/good"
expect good 0 "summary: A PASS, B OPEN, block PASS"

make_folders "$root/unlisted"
printf 'CHECK outline_aspect FAIL 1.62\n' >> "$root/unlisted/b/own_checks.log"
expect unlisted 1 "FAIL own_checks: CHECK outline_aspect FAIL 1.62 (no pending row)"

make_folders "$root/stale"
echo 0 > "$root/stale/b/own_checks.status"
echo 0 > "$root/stale/b/signoff.status"
expect stale 1 "covers no failed check\|must be removed"

make_folders "$root/figure"
sed -i 's/2.311/2.298/' "$root/figure/b/own_checks.log"
expect figure 1 "does not hold the row's figure"

make_folders "$root/missing"
rm "$root/missing/a/release_run.status"
expect missing 1 "release_run: did not run"

make_folders "$root/step"
echo 2 > "$root/step/a/equiv_case.status"
expect step 1 "equiv_case: failed (exit 2) with no pending row"

make_folders "$root/outside"
echo 2 > "$root/outside/a/signoff.status"
expect outside 1 "outside the steps that it records"

make_folders "$root/row"
echo 'design_c/equiv_case  A row for no release, "exit 2" printed.' >> "$root/row/pending"
expect row 1 "names no release step"

exit $((failures > 0))
