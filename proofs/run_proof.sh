#!/bin/bash
# Usage: run_proof.sh FOLDER NUMBER TASK
set -u

folder=$1
number=$2
task=$3
work=$folder/$task
log=$folder/$task.log

# RUN
start=$(date +%s)
(cd "$folder" && sby -f -d "$task" "mutant_$number.sby" "$task") > "$log" 2>&1
seconds=$(( $(date +%s) - start ))
status=$(cut -d ' ' -f 1 "$work/status" 2>/dev/null)
status=${status:-ERROR}

# VERDICT
# A proof passes only when proved, a cover run only when every cover
# statement is reached, and a bad case only with a counterexample.
grep -E 'Property proved|BMC failed|Assert failed|Reached cover|Unreached cover|summary: engine|DONE' "$log" \
  | sed 's/^SBY *[0-9:]* //'
echo "time: $seconds s, status: $status, log: $log"

case "$task:$status" in
  proof:PASS)
    echo "MUTANT $number PROOF PASS"
    ;;
  proof:FAIL)
    echo "MUTANT $number PROOF FAIL: the outputs can differ, trace in $work/engine_0"
    exit 1
    ;;
  proof:*)
    echo "MUTANT $number PROOF UNDECIDED ($status after $seconds s)"
    exit 1
    ;;
  reach:PASS)
    echo "MUTANT $number COVER PASS"
    ;;
  reach:*)
    echo "MUTANT $number COVER FAIL ($status): a cover statement was not reached"
    exit 1
    ;;
  bad:FAIL)
    step=$(grep -B 2 'BMC failed' "$log" | grep -o 'assertions in step [0-9]*' | grep -o '[0-9]*$')
    echo "MUTANT $number BAD CASE REFUTED at step ${step:-?}, as it must be"
    ;;
  bad:*)
    echo "MUTANT $number BAD CASE NOT REFUTED ($status)"
    exit 1
    ;;
  *)
    echo "MUTANT $number: no task $task"
    exit 1
    ;;
esac
