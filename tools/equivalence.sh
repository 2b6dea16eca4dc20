#!/bin/sh
# Proves the synthesized netlist against the RTL.
# Arguments: synthesis folder, work folder, RTL files.
set -e
synth_dir=$1
work=$(realpath -m "$2")
shift 2
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses linked paths and inputs in its own folder, so it runs in
# the resolved work folder with every input one folder below.
rm -rf "$work"
mkdir -p "$work/in"
libs=""
for vt in LVT SLVT; do
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    for group in INVBUF SIMPLE AO OA; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)"
    done
done
for macro in fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46; do
    libs="$libs $lib_dir/$macro.lib"
done

# The RTL instantiates kit cells (clock gates, the reset bypass), so the
# reference reads their libraries too.
gatesyn ref --top tirano_prs --lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --lib $(ls $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_2*.lib.gz) --lib $(ls $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_2*.lib.gz) \
    --lib $lib_dir/fakeram7_64x256.lib --lib $lib_dir/fakeregfile_64x64.lib --lib $lib_dir/fakeregfile_32x46.lib \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
cp "$synth_dir/tirano_prs.v" "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

# Three clocks, so the pulse and crossing guards are off and crossings are not
# judged here.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: tirano_prs
verilog_design2_top: tirano_prs
liberty_files: [$(echo $libs | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk, tck]
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
