#!/usr/bin/env bash
# Run tasks of the jobs in tests/formal and judge each by sby's own status: run_proofs.sh proved|fails DIR TASK...
set -u

expect=$1
out=$2
shift 2
mkdir -p "$out"

failed=0
for task in "$@"; do
  work=$out/$task

  # the one job whose task list names the task
  job=$(grep -l -E "^$task( |\$)" tests/formal/*.sby)
  if [ "$(printf '%s' "$job" | grep -c .)" -ne 1 ]; then
    printf '%-22s no single job lists it: %s\n' "$task" "${job:-none}"
    failed=1
    continue
  fi

  start=$(date +%s%N)
  sby -f -d "$work" "$job" "$task" > "$work.log" 2>&1
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  status=$(cut -d ' ' -f 1 "$work/status" 2>/dev/null)
  status=${status:-ERROR}

  # A pass needs the induction's word as well, and a failure a trace from the base case, since
  # an induction step that fails alone leaves the status UNKNOWN and proves nothing either way.
  case $expect in
    proved)
      if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$work/logfile.txt"; then
        printf '%-22s proved   %6d ms\n' "$task" "$milliseconds"
      else
        printf '%-22s %-8s %6d ms, not proved\n' "$task" "$status" "$milliseconds"
        grep -h -m 5 "failed assertion" "$work.log" || tail -n 3 "$work.log"
        failed=1
      fi
      ;;
    fails)
      if [ "$status" = FAIL ] && grep -q "counterexample trace \[basecase\]" "$work/logfile.txt"; then
        printf '%-22s fails    %6d ms\n' "$task" "$milliseconds"
        grep -h "failed assertion .* step [0-9]*$" "$work/logfile.txt" | sed 's/^.*summary: *//'
      else
        printf '%-22s %-8s %6d ms, no counterexample\n' "$task" "$status" "$milliseconds"
        failed=1
      fi
      ;;
    *)
      echo "run_proofs.sh: expected proved or fails, got $expect" >&2
      exit 2
      ;;
  esac
done
exit $failed
