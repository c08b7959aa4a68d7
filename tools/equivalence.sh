#!/bin/bash
# ============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
top=$DESIGN_NAME

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ----------------------------------------------------------------------------
# eqcheck reads the job from its own folder, so relative paths (the kit
# release 1.1 copies) are resolved first.
libs=()
for lib in $SLOW_LIB_FILES; do
  libs+=("$(realpath -e "$lib")")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --names slang --remove-port scan_out --all-boxes \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

python3 scripts/drop_port.py "$netlist" "$top" scan_out > "$work/in/net.v"
cp -r "$SYNTH_DIR/hints" "$work/in/hints"

# A functional ECO keeps the frozen synthesis's register instances, whose
# names can differ from the mended synthesis's in the suffix alone
# (u_seq.overflow_q$_DFF_P_ against $_SDFF_PP0_). The ladder then fails at
# its last rung, so the hints' register tables take the netlist's names.
# A register that the ECO keeps under another stem is named in
# EQUIV_REGISTER_ALIASES as MENDED=NETLIST.
alias_args=()
for alias in ${EQUIV_REGISTER_ALIASES:-}; do
  alias_args+=(--alias "$alias")
done
python3 scripts/register_names.py "$work/in/net.v" \
  "$work/in/hints/named.tsv" "$work/in/hints/ladder.txt" "${alias_args[@]}"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
job_libs=$(printf "'%s', " "${libs[@]}")

# An x of the reference (a read past an array's end, an x constant) may take
# any value in the netlist only under dont_care; the findings tell whether
# the RTL has one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${job_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'fe_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $NUM_CORES
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# The hints name the keys that their netlist needs, such as the clock gates
# read as enables.
sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" >> "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer and fails as well.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status"
  exit 1
fi
