#!/bin/bash
# usage: mapper_proof.sh REFERENCE CANDIDATE read|every FOLDER
set -u

reference=$1
candidate=$2
property=$3
folder=$4
log=$folder/$property.log
here=$(dirname "$0")

# PROOF
mkdir -p "$folder"
start=$(date +%s)
MAPPER_REFERENCE=$reference MAPPER_CANDIDATE=$candidate MAPPER_PROPERTY=$property MAPPER_PROOF_DIR=$folder \
MAPPER_MITER=$here/mapper_proof.sv MAPPER_PROOF_STEPS=${MAPPER_PROOF_STEPS:-30} \
    timeout "${MAPPER_PROOF_BUDGET_S:-1800}" yosys -q -l "$log" -c "$here/mapper_proof.tcl" > "$folder/$property.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Only a closed induction passes. A base case with a model is a counterexample from the zero start; a
# timeout, the step limit or any error leaves the proof undecided.
verdict() {
    local length
    length=$(grep -o "Trying induction with length [0-9]*" "$log" | tail -n 1 | grep -o "[0-9]*$")
    if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$log"; then
        echo "mapper proof $property: PROVED, induction closed at length $length, $seconds s"
        return 0
    fi
    if grep -q "model found for base case: FAIL!" "$log"; then
        echo "mapper proof $property: COUNTEREXAMPLE in $length steps from the zero start, $seconds s"
        awk '/model found for base case/ { found = 1 } found && $1 ~ /^[0-9]+$/ && $2 ~ /^\\/ { print $1, substr($2, 2), $4 }' "$log" |
            awk '{ value[$1, $2] = $3; if ($1 > last) last = $1 }
                 END { printf "  %4s %3s %5s %12s %16s %16s\n", "step", "clk", "rst_n", "mapped_valid", "reference_symbol", "candidate_symbol";
                       for (step = 1; step <= last; step++)
                           printf "  %4d %3s %5s %12s %16s %16s\n", step, value[step, "clk"], value[step, "rst_n"],
                                  value[step, "reference_mapped_valid"], value[step, "reference_mapped_symbol"],
                                  value[step, "candidate_mapped_symbol"] }'
        return 1
    fi
    echo "mapper proof $property: UNDECIDED after $seconds s (exit $status)"
    grep -h -E "TIMEOUT|Reached maximum|ERROR" "$log" "$folder/$property.out" | tail -n 5
    return 2
}

verdict > "$folder/$property.verdict"
result=$?
cat "$folder/$property.verdict"
exit $result
