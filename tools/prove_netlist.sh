#!/usr/bin/env bash
# Proves a level's netlist equal to its RTL with eqcheck
set -euo pipefail

top=$1
synth_dir=$2
sources=$3
blackboxes=$4
liberty=$5
resets=$6
netlist=${7:-$synth_dir/$top.v}
threads=${TOOL_THREADS:-4}

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$synth_dir/proof")
rm -rf "$work"
mkdir -p "$work/in"

library_words=()
library_list=()
for library in $liberty; do
    library_words+=(--lib "$library")
    library_list+=("'$library'")
done
box_words=()
for module in $blackboxes; do
    box_words+=(--blackbox "$module")
done

# Reference and netlist
# A layout netlist has scan chains: scan_en is held low, and the scan outputs, which the RTL drives
# low, are taken off both designs. Synthesis hints serve only its own netlist.
if [[ $netlist -ef $synth_dir/$top.v ]]; then
    gatesyn ref --top "$top" "${library_words[@]}" "${box_words[@]}" --threads "$threads" \
        --findings "$work/in/findings.txt" -o "$work/in/reference.v" $sources
    cp "$netlist" "$work/in/netlist.v"
    cp -r "$synth_dir/stages" "$work/in/stages"
    job_extra="hints: ['in/stages']"
else
    gatesyn ref --top "$top" "${library_words[@]}" "${box_words[@]}" --threads "$threads" --remove-port scan_out \
        --findings "$work/in/findings.txt" -o "$work/in/reference.v" $sources
    python3 scripts/proof_netlist.py "$netlist" "$work/in/netlist.v" "$top"
    job_extra="constants: {scan_en: 0}"
fi

# An x of the RTL may take any value
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# A clock gate makes a second clock, whose pulses eqcheck can only judge with the control rule off
control_rule=on
if grep -q "ICGx" "$work/in/netlist.v"; then
    control_rule=off
fi

reset_map=$(for port in $resets; do printf '%s: 0, ' "$port"; done)

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${library_list[*]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk]
reset: {${reset_map%, }}
reset_cycles: 40
$job_extra
control_rule: $control_rule
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: $threads
JOB

cd "$work"
eqcheck --config job.yaml
