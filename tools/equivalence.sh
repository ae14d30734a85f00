#!/bin/bash
# usage: equivalence.sh FOLDER NETLIST [CONSTANTS] [REMOVED_PORTS]
set -u

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the resolved
# folder with every input one level below.
folder=$(realpath -m "$1")
netlist=$2
constants=${3:-}
removed=${4:-}
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v"
cp -r "$SYNTH_STAGES" "$folder/in/stages"

# REFERENCE
options=()
for parameter in $SYNTH_PARAMETERS; do
    options+=(-G "$parameter")
done
for library in $SLOW_LIBS; do
    options+=(--lib "$library")
done
for port in $removed; do
    options+=(--remove-port "$port")
done
if ! gatesyn ref --top "$DESIGN_TOP" "${options[@]}" -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" \
        $DESIGN_FILES > "$folder/reference.log" 2>&1; then
    tail -n 20 "$folder/reference.log"
    exit 4
fi

# JOB
quoted() {
    local list=""
    for word in "$@"; do
        list="$list${list:+, }'$word'"
    done
    echo "[$list]"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: $(quoted $SLOW_LIBS)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted $DESIGN_CLOCKS)"
    # The functional clocks are asynchronous, so the glitch and crossing guards stay off; crossings
    # are judged by the sign-off and the simulations.
    echo "control_rule: off"
    if [ -n "$constants" ]; then
        pairs=""
        for constant in $constants; do
            pairs="$pairs${pairs:+, }${constant%%=*}: ${constant#*=}"
        done
        echo "constants: {$pairs}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: ${EQUIVALENCE_THREADS:-4}"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-3600}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

# CHECK
cd "$folder"
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep "Verdict" run.log | sed 's/.*\] //'
echo "equivalence $(basename "$folder"): exit $status, $(( $(date +%s) - start )) s"
exit $status
