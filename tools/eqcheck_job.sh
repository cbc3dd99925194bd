#!/usr/bin/env bash
# ===========================================================================
# eqcheck_job.sh: prove the synthesized netlist equal to the RTL
# ===========================================================================
# Usage: tools/eqcheck_job.sh NETLIST STAGES_DIR WORK_DIR [NUM_LANES]
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
work=$(cd "$3" && pwd -P)
lanes=${4:-}
root=$(pwd -P)

lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for vt in L R; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_256x34.lib" "$lib_dir/fakeram7_64x256.lib")

# Inputs one folder below the working folder, which eqcheck needs
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

sources=(rtl/fhi_pkg.sv)
for file in rtl/*_pkg.sv; do
  [ "$file" = rtl/fhi_pkg.sv ] || sources+=("$file")
done
for file in rtl/*.sv; do
  case $file in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
parameter=()
[ -n "$lanes" ] && parameter=(-G "NUM_LANES=$lanes")

cd "$root"
gatesyn ref --top inkster_fhi "${lib_flags[@]}" "${parameter[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# The three clocks are asynchronous, so the control rule is off and the
# crossings are left to the sign-off check
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'inkster_fhi'
verilog_design2_top: 'inkster_fhi'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ref', 'clk_cfg']
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: proved (job $work/job.yaml)" ;;
  1) echo "equivalence: NOT equal, see $work/eqcheck.log" ;;
  *) echo "equivalence: no answer (exit $status), see $work/eqcheck.log" ;;
esac
exit $status
