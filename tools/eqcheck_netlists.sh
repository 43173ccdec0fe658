#!/bin/sh
# Proves two flat netlists of the layout equal with eqcheck, register by register, scan held off.
# usage: tools/eqcheck_netlists.sh GOLDEN CANDIDATE WORK_DIR THREADS
set -eu
golden=$(realpath "$1")
candidate=$(realpath "$2")
threads=$4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in L SL; do
    libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib"
lib_list=$(printf "'%s', " $libs | sed 's/, $//')

cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/net.v"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: 'tania_xeq'
verilog_design2_top: 'tania_xeq'
liberty_files: [$lib_list]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
