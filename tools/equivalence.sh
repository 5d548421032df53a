#!/bin/sh
# Equivalence of a level's functional netlist with its RTL.
# usage: tools/equivalence.sh TOP NETLIST STAGES FOLDER, with EQUIV_FILES (RTL), EQUIV_LIBS and THREADS set.
# gatesyn writes the reference without the scan outputs, and eqcheck proves the netlist against it in
# functional mode (scan_en held low). eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
set -eu
top=$1
netlist=$2
stages=$3
mkdir -p "$4/in"
folder=$(realpath "$4")

libs=""
quoted=""
for lib in $EQUIV_LIBS; do
  libs="$libs --lib $lib"
  quoted="$quoted${quoted:+, }'$lib'"
done
gatesyn ref --top "$top" --threads "$THREADS" --remove-port scan_out $libs -o "$folder/in/reference.v" \
  --findings "$folder/findings.txt" $EQUIV_FILES > "$folder/reference.log" 2>&1
cp "$netlist" "$folder/in/netlist.v"

# An x that the RTL leaves open (a read past the end of an array, say) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/findings.txt"; then
  golden_x=dont_care
fi
rm -rf "$folder/in/stages"
cp -r "$stages" "$folder/in/stages"

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 2
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
budget_wall_s: 1800
threads: $THREADS
JOB

cd "$folder"
eqcheck --config job.yaml > run.log 2>&1 || { status=$?; tail -20 run.log; echo "EQUIVALENCE FAIL $top (exit $status)"; exit 1; }
tail -3 run.log
echo "EQUIVALENCE PASS $top"
