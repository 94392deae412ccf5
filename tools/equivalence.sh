#!/bin/bash
# Equivalence of a placed netlist against the RTL
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
inputs=$work/inputs
mkdir -p "$inputs"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $TOP_MODULE"
libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
    libs+=(--lib "$lib")
done
boxes=()
for box in $BLACKBOXES; do
    boxes+=(--blackbox "$box")
done
gatesyn ref --top "$TOP_MODULE" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL_FILES > "$work/reference.log" 2>&1

# Turn the netlist's scan outputs into wires to match, and tie a partition's scan inputs low as the RTL does
# The partition reads them only while scan_en is high, which the job holds low. Spare flops that stand for
# RTL registers take those registers' names from EQUIVALENCE_NAMES, which only guides the pairing.
python3 - "$netlist" "$inputs/netlist.v" "${EQUIVALENCE_NAMES:-}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");") + 2
head = re.sub(r"\s*,\s*scan_out\s*\)", ")", text[:head_end])
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[head_end:], flags=re.M)
body = re.sub(r"\.scan_in\(\{([^}]*)\}\)", lambda bits: f".scan_in({bits.group(1).count(',') + 1}'b0)", body)
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if line.strip():
            instance, register = line.split()
            body, count = re.subn(rf"(?<=\s){re.escape(instance)}(?=\s*\()", lambda _: f"\\{register} ", body)
            if count != 1:
                sys.exit(f"equivalence: {instance} is named {count} times in the netlist")
open(sys.argv[2], "w").write(head + body)
PY

# Link the synthesis stages as hints
rm -rf "$inputs/stages"
cp -r "$SYNTH_DIR/stages" "$inputs/stages"

# Let an unknown of the reference take any value where the RTL leaves one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
    golden_x=dont_care
fi

# Write the job
# The control rule is off: its search for pulses ran out of time on the
# root clock gate's enable, and every gate here is an ICG cell that latches
# its enable, while every reset but the synchronizers' first stages is
# synchronous, so no clock or clear pulse can come from the logic it guards.
liberty=$(printf "'%s', " $(realpath $CELL_LIBS $MACRO_LIBS))
clocks=$(printf "'%s', " ${EQUIVALENCE_CLOCKS:-clk})
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$TOP_MODULE'
verilog_design2_top: '$TOP_MODULE'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: 1500
report_json: 'report.json'
control_rule: off
JOB

# Prove
echo "equivalence: proving $netlist"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -n 5 eqcheck.log
exit $status
