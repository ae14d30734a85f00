#!/bin/bash
# usage: request_survey.sh FOLDER DESIGN "LIBERTY FILES" "DESIGN FILES" [FLOP=BITS ...]
set -u

folder=$1
design=$2
libraries=$3
files=$4
shift 4
here=$(dirname "$0")

# ELABORATION
rm -rf "$folder"
mkdir -p "$folder"
SURVEY_DIR=$folder SURVEY_LIBS=$libraries SURVEY_FILES=$files TMPDIR=/tmp \
    timeout "${REQUEST_SURVEY_BUDGET_S:-900}" yosys -q -l "$folder/elaborate.log" -c "$here/request_survey.tcl" \
    > "$folder/elaborate.out" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$folder/netlist.json" ]; then
    tail -n 20 "$folder/elaborate.log" "$folder/elaborate.out"
    echo "REQUEST SURVEY UNDECIDED: the design was not read (exit $status)"
    exit 2
fi

# SURVEY AND PROOFS
expected=()
for flop in "$@"; do
    expected+=(--expect "$flop")
done
# shellcheck disable=SC2086
TMPDIR=/tmp timeout "${REQUEST_SURVEY_BUDGET_S:-900}" python3 "$here/request_survey.py" "$folder" --design "$design" \
    --files $files "${expected[@]}"
