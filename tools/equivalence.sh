#!/bin/sh
set -e
top=$1 netlist=$2 stages=$3 work=$4 clocks=$5 resets=$6 boxes=$7
shift 7
libs=""
while [ "$1" != "--" ]; do libs="$libs $(realpath "$1")"; shift; done
shift

# eqcheck refuses inputs behind a symbolic link and in its own folder, so the
# job runs in the real work folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# reference without the scan outputs, which the RTL ties low
blackboxes=""
for box in $boxes; do blackboxes="$blackboxes --blackbox $box"; done
liberty=""
for lib in $libs; do liberty="$liberty --lib $lib"; done
gatesyn ref --top "$top" $liberty $blackboxes -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
    --remove-port scan_out "$@" > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 1; }

# the netlist's copy, with the scan outputs made inner wires
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
head, rest = text.split(");", 1)
head = re.sub(r"\n\s*scan_out,|,\s*scan_out(?=\s*$)", "", head, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
EOF
cp -r "$(realpath "$stages")" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    printf "liberty_files: ["
    first=1
    for lib in $libs; do
        [ $first = 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    if [ -n "$resets" ]; then
        echo "reset: {$(for reset in $resets; do printf '%s: 0, ' $reset; done | sed 's/, $//')}"
        echo "reset_cycles: 2"
    fi
    echo "threads: ${SYNTH_THREADS:-8}"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
tail -1 equivalence.log
